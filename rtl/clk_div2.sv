// Divide-by-2 clock generator built from kit cells.
module clk_div2 (
  input  logic clk,
  input  logic clear,    // synchronous, one cycle
  output logic clk_div,
  output logic state     // clk_div as data, for registers on clk
);

  logic divided;
  logic clear_n;
  logic next_divided_n;

  // TOGGLE FLOP
  // A clear forces the divided clock high, so it never adds a rising edge and csr_phase can be
  // predicted one cycle ahead.
  INVx1_ASAP7_75t_R u_clear_inv (
    .A(clear),
    .Y(clear_n)
  );

  AND2x2_ASAP7_75t_R u_clear (
    .A(divided),
    .B(clear_n),
    .Y(next_divided_n)
  );

  DFFHQNx1_ASAP7_75t_R u_ff (
    .CLK(clk),
    .D(next_divided_n),
    .QN(divided)
  );

  // CLOCK ROOT
  // The generated clock is defined on this buffer's output because the tree builder fails on a
  // generated clock at a divider's own pin.
  BUFx4_ASAP7_75t_R u_clkbuf (
    .A(divided),
    .Y(clk_div)
  );

  // Registers on clk read the divider from the flop output, never from the clock root.
  assign state = divided;

endmodule
