// Order of two entries by distance and then ID, the distance in the low bits.
module key_less #(
  parameter int WIDTH = 55,
  parameter int DIST_BITS = 23
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less      // a comes before b
);

  assign less = {a[DIST_BITS-1:0], a[WIDTH-1:DIST_BITS]} < {b[DIST_BITS-1:0], b[WIDTH-1:DIST_BITS]};

endmodule
