// Entry state from header to P6, the distance adder, the k-th filter and the centroid output.
module filter
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // BEAT AT P0
  input  logic                beat_header,
  input  logic                beat_vector,
  input  logic                beat_end,
  input  logic                beat_empty,
  input  logic                beat_last,
  input  logic                beat_cent,
  input  logic [ID_W-1:0]     beat_id,

  // LATER STAGES
  input  logic                end_p1,
  input  logic                pass_a,       // P2
  input  logic                pass_b,
  input  logic                end_p4,
  input  logic [DIST_W-1:0]   dist_a_sum,   // P4, carry-save
  input  logic [DIST_W-1:0]   dist_a_carry,
  input  logic [DIST_W-1:0]   dist_b_sum,
  input  logic [DIST_W-1:0]   dist_b_carry,

  // K-TH DISTANCE PORTS
  input  logic [DIST_W-1:0]   kth_a,
  input  logic [DIST_W-1:0]   kth_b,

  // P6 DECISION
  output logic                entry_done,
  output logic                entry_scanned,
  output logic                entry_pass_a,
  output logic                entry_pass_b,
  output logic                entry_last,
  output logic                entry_cent,
  output logic                push_a,
  output logic                push_b,
  output logic [ID_W-1:0]     push_id,
  output logic [DIST_W-1:0]   dist_a,
  output logic [DIST_W-1:0]   dist_b,

  // CENTROIDS
  output logic                cent_valid,
  output logic [LIST_W-1:0]   cent_list,
  output logic [DIST_W-1:0]   cent_dist_a,
  output logic [DIST_W-1:0]   cent_dist_b
);

  // ENTRY AT P1
  // The next header can reach P1 while this entry's last beat is still in the
  // adder trees, so the entry moves to a second register when its beat 8 leaves P1.
  logic [ID_W-1:0] head_id;
  logic            head_empty;
  logic            head_last;
  logic            head_cent;

  always_ff @(posedge clk) begin
    if (beat_header) begin
      head_id <= beat_id;
      head_cent <= beat_cent;
      head_empty <= beat_empty;
    end else if (beat_vector) begin
      head_empty <= head_empty | beat_empty;
    end
    if (beat_end) begin
      head_last <= beat_last;
    end
  end

  // ENTRY AT P2 TO P6
  // The candidate ID and the centroid list number are read from here until the
  // rings have written both pushes, well before the next entry's beat 8 reaches P1.
  logic [ID_W-1:0] held_id;
  logic            held_empty;
  logic            held_last;
  logic            held_cent;
  logic            held_pass_a;
  logic            held_pass_b;

  always_ff @(posedge clk) begin
    if (end_p1) begin
      held_id <= head_id;
      held_empty <= head_empty;
      held_last <= head_last;
      held_cent <= head_cent;
      held_pass_a <= pass_a | head_cent;
      held_pass_b <= pass_b | head_cent;
    end
  end

  // K-TH DISTANCE REGISTERS
  // These follow the ports in every cycle, reset included, and are compared
  // only for an entry at P6, so they take no reset.
  logic [DIST_W-1:0] kth_a_in;
  logic [DIST_W-1:0] kth_b_in;

  always_ff @(posedge clk) begin
    kth_a_in <= kth_a;
    kth_b_in <= kth_b;
  end

  // DISTANCE (P5)
  // Both distances stay here until the next entry reaches P5, so the rings and
  // the centroid outputs take them from these registers.
  logic end_p5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_p5 <= 1'b0;
    end else begin
      end_p5 <= end_p4;
    end
  end

  always_ff @(posedge clk) begin
    if (end_p4) begin
      dist_a <= dist_a_sum + dist_a_carry;
      dist_b <= dist_b_sum + dist_b_carry;
    end
  end

  // FILTER (P6)
  // Centroids take no terms, so they count as passing both queries.
  logic list_entry;

  assign entry_done = end_p5;
  assign entry_scanned = ~held_empty;
  assign entry_pass_a = ~held_empty & held_pass_a;
  assign entry_pass_b = ~held_empty & held_pass_b;
  assign entry_last = held_last;
  assign entry_cent = held_cent;
  assign list_entry = end_p5 & ~held_empty & ~held_cent;
  assign push_a = list_entry & held_pass_a & (dist_a <= kth_a_in);
  assign push_b = list_entry & held_pass_b & (dist_b <= kth_b_in);
  assign push_id = held_id;

  // CENTROID OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cent_valid <= 1'b0;
    end else begin
      cent_valid <= end_p5 & ~held_empty & held_cent;
    end
  end

  assign cent_list = held_id[LIST_W-1:0];
  assign cent_dist_a = dist_a;
  assign cent_dist_b = dist_b;

endmodule
