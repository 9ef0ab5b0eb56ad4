// Two-register synchronizer.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0_q;
  logic stage1_q;

  // No reset, because this synchronizer also carries the reset pins.
  always_ff @(posedge clk) begin
    stage0_q <= d;
    stage1_q <= stage0_q;
  end

  assign q = stage1_q;

endmodule
