// Wrapper headers: clk_div2, clk_mux2, sync_2ff, reset_sync.
module clk_div2 (
  input  logic clk,
  input  logic clear,    // synchronous, one cycle
  output logic clk_div,
  output logic state     // divider flop as data, for csr_phase
);
endmodule

module clk_mux2 (
  input  logic clk0,     // selected when sel is 0
  input  logic clk1,
  input  logic sel,      // static
  output logic clk_out
);
endmodule

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);
endmodule

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,   // asynchronous pin
  input  logic test_mode,  // bypass: the pin drives the reset directly
  output logic rst_n_out   // synchronous to clk
);
endmodule
