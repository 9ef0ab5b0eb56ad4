// Attribute terms of both queries, compared on the header beat.
module predicate
  import ivf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // HEADER AT P0
  input  logic                     beat_header,
  input  logic [31:0]              attr0,
  input  logic [31:0]              attr1,

  // TERMS, QUERY A IN 0 TO TERMS-1
  input  logic [2*TERMS-1:0][1:0]  term_kind,
  input  logic [2*TERMS-1:0]       term_select,
  input  logic [2*TERMS-1:0][31:0] term_low,
  input  logic [2*TERMS-1:0][31:0] term_high,

  // RESULT AT P2, HELD UNTIL THE NEXT HEADER
  output logic                     pass_a,
  output logic                     pass_b
);

  // HALF COMPARES (P1)
  // Each 32-bit compare is split into 16-bit halves that are joined at P2, so
  // the select fan-out and the compares share one cycle with margin.
  typedef struct packed {
    logic low_above;      // upper half of attr above upper half of lo
    logic low_equal;
    logic low_rest;       // lower half of attr at least lower half of lo
    logic high_below;
    logic high_equal;
    logic high_rest;
    logic mask_upper;     // masked difference zero in the upper half
    logic mask_lower;
  } halves_t;

  halves_t [2*TERMS-1:0] halves;
  logic                  header_p1;

  for (genvar term = 0; term < 2 * TERMS; term++) begin : g_term
    logic [31:0] attr;
    logic [31:0] masked;
    halves_t     next;

    assign attr = term_select[term] ? attr1 : attr0;
    assign masked = (attr ^ term_low[term]) & term_high[term];
    assign next.low_above = attr[31:16] > term_low[term][31:16];
    assign next.low_equal = attr[31:16] == term_low[term][31:16];
    assign next.low_rest = attr[15:0] >= term_low[term][15:0];
    assign next.high_below = attr[31:16] < term_high[term][31:16];
    assign next.high_equal = attr[31:16] == term_high[term][31:16];
    assign next.high_rest = attr[15:0] <= term_high[term][15:0];
    assign next.mask_upper = masked[31:16] == 16'd0;
    assign next.mask_lower = masked[15:0] == 16'd0;

    always_ff @(posedge clk) begin
      halves[term] <= next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_p1 <= 1'b0;
    end else begin
      header_p1 <= beat_header;
    end
  end

  // TERM RESULTS AND AND-REDUCE (P2)
  logic [2*TERMS-1:0] hold;

  always_comb begin
    for (int term = 0; term < 2 * TERMS; term++) begin
      case (term_kind[term])
        TERM_RANGE: hold[term] = (halves[term].low_above | (halves[term].low_equal & halves[term].low_rest)) & (halves[term].high_below | (halves[term].high_equal & halves[term].high_rest));
        TERM_MASKED: hold[term] = halves[term].mask_upper & halves[term].mask_lower;
        default: hold[term] = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_p1) begin
      pass_a <= &hold[TERMS-1:0];
      pass_b <= &hold[2*TERMS-1:TERMS];
    end
  end

endmodule
