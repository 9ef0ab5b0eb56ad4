// Static two-input clock mux built from kit cells.
module clk_mux2 (
  input  logic clk0,     // selected when sel is 0
  input  logic clk1,
  input  logic sel,      // static
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_inv (
    .A(sel),
    .Y(sel_n)
  );

  AO22x1_ASAP7_75t_R u_out (
    .A1(clk1),
    .A2(sel),
    .B1(clk0),
    .B2(sel_n),
    .Y(clk_out)
  );

endmodule
