// Squared-difference lanes of both queries and their adder trees, P1 to P4.
module score_lanes
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // BEAT AT P0
  input  logic                beat_vector,
  input  logic                beat_start,
  input  logic                beat_end,
  input  logic [127:0]        beat_data,
  input  logic [255:0]        query_row,    // query A in [127:0], B in [255:128]

  // STAGE MARKS
  output logic                end_p1,
  output logic                end_p4,

  // DISTANCES AT P4, IN CARRY-SAVE FORM
  output logic [DIST_W-1:0]   dist_a_sum,
  output logic [DIST_W-1:0]   dist_a_carry,
  output logic [DIST_W-1:0]   dist_b_sum,
  output logic [DIST_W-1:0]   dist_b_carry
);

  // STAGE FLAGS
  logic vector_p1;
  logic vector_p2;
  logic vector_p3;
  logic start_p1;
  logic start_p2;
  logic start_p3;
  logic end_p2;
  logic end_p3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_p1 <= 1'b0;
      vector_p2 <= 1'b0;
      vector_p3 <= 1'b0;
      start_p1 <= 1'b0;
      start_p2 <= 1'b0;
      start_p3 <= 1'b0;
      end_p1 <= 1'b0;
      end_p2 <= 1'b0;
      end_p3 <= 1'b0;
      end_p4 <= 1'b0;
    end else begin
      vector_p1 <= beat_vector;
      vector_p2 <= vector_p1;
      vector_p3 <= vector_p2;
      start_p1 <= beat_start;
      start_p2 <= start_p1;
      start_p3 <= start_p2;
      end_p1 <= beat_end;
      end_p2 <= end_p1;
      end_p3 <= end_p2;
      end_p4 <= end_p3;
    end
  end

  // DIFFERENCES (P1)
  // Both differences are formed at once and the positive one is kept, which is
  // shorter than negating after the subtract. |q - x| is at most 255.
  logic [2*LANES-1:0][7:0] magnitude;

  for (genvar lane = 0; lane < 2 * LANES; lane++) begin : g_lane
    logic [7:0] query;
    logic [7:0] entry;
    logic [8:0] forward;
    logic [7:0] reverse;

    assign query = query_row[8 * lane +: 8];
    assign entry = beat_data[8 * (lane % LANES) +: 8];
    assign forward = {query[7], query} - {entry[7], entry};
    assign reverse = entry - query;

    always_ff @(posedge clk) begin
      magnitude[lane] <= forward[8] ? reverse : forward[7:0];
    end
  end

  // SQUARES (P2)
  logic [2*LANES-1:0][15:0] square_next;
  logic [2*LANES-1:0][15:0] square;

  for (genvar lane = 0; lane < 2 * LANES; lane++) begin : g_square
    lane_square u_square (
      .magnitude (magnitude[lane]),
      .square    (square_next[lane])
    );
  end

  always_ff @(posedge clk) begin
    square <= square_next;
  end

  // ADDER TREES (P3, P4)
  adder_tree u_tree_a (
    .clk,
    .square     (square[LANES-1:0]),
    .vector_p3,
    .start_p3,
    .dist_sum   (dist_a_sum),
    .dist_carry (dist_a_carry)
  );

  adder_tree u_tree_b (
    .clk,
    .square     (square[2*LANES-1:LANES]),
    .vector_p3,
    .start_p3,
    .dist_sum   (dist_b_sum),
    .dist_carry (dist_b_carry)
  );

endmodule
