// One scan partition: a quarter of the channel stream scored against both queries.
module ivf_part
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out,

  // CHANNEL QUARTER
  input  logic                chn_valid,
  input  logic                chn_first,
  input  logic                chn_empty,
  input  logic                chn_last,
  input  logic                chn_cent,
  input  logic [1:0]          chn_slot,
  input  logic [127:0]        chn_data,

  // QUERY STORE WRITES
  input  logic                qwr_valid,
  input  logic [5:0]          qwr_addr,
  input  logic [255:0]        qwr_data,
  output logic                qwr_done,

  // JOB CONTROL
  input  logic                ctl_load,
  input  logic [1:0]          ctl_slot,
  output logic                ctl_loaded,
  output logic                ctl_stall,
  output logic                ctl_empty,      // both rings empty, timed like cand_*_valid
  output logic                ctl_rep_valid,
  output logic                ctl_rep_cent,
  output logic [PCOUNT_W-1:0] ctl_rep_scanned,
  output logic [PCOUNT_W-1:0] ctl_rep_pass_a,
  output logic [PCOUNT_W-1:0] ctl_rep_pass_b,

  // K-TH DISTANCE
  input  logic [DIST_W-1:0]   kth_a,
  input  logic [DIST_W-1:0]   kth_b,

  // CANDIDATES
  output logic                cand_a_valid,
  output logic [CAND_W-1:0]   cand_a_data,
  input  logic                cand_a_credit,
  output logic                cand_b_valid,
  output logic [CAND_W-1:0]   cand_b_data,
  input  logic                cand_b_credit,

  // CENTROIDS
  output logic                cent_valid,
  output logic [LIST_W-1:0]   cent_list,
  output logic [DIST_W-1:0]   cent_dist_a,
  output logic [DIST_W-1:0]   cent_dist_b,

  // MEMORY BIST
  input  logic                bist_run,
  output logic [PART_STATUS_W-1:0] bist_status
);

  // RESET
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // SCAN
  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

  // CHANNEL INPUT (P0)
  logic         beat_header;
  logic         beat_vector;
  logic         beat_start;
  logic         beat_end;
  logic         beat_empty;
  logic         beat_last;
  logic         beat_cent;
  logic [127:0] beat_data;
  logic         read_vector;
  logic [5:0]   read_addr;

  part_ingress u_ingress (
    .clk,
    .rst_n        (rst_n_q),
    .chn_valid,
    .chn_first,
    .chn_empty,
    .chn_last,
    .chn_cent,
    .chn_slot,
    .chn_data,
    .beat_header,
    .beat_vector,
    .beat_start,
    .beat_end,
    .beat_empty,
    .beat_last,
    .beat_cent,
    .beat_data,
    .read_vector,
    .read_addr
  );

  // QUERY STORE
  logic                     qs_ce;
  logic                     qs_we;
  logic [5:0]               qs_addr;
  logic [255:0]             qs_wdata;
  logic [255:0]             qs_rdata;
  logic [2*TERMS-1:0][1:0]  term_kind;
  logic [2*TERMS-1:0]       term_select;
  logic [2*TERMS-1:0][31:0] term_low;
  logic [2*TERMS-1:0][31:0] term_high;
  logic                     bist_run_in;
  logic [12:0]              qs_status;
  logic [12:0]              cq_status;

  query_store u_store (
    .clk,
    .rst_n        (rst_n_q),
    .qwr_valid,
    .qwr_addr,
    .qwr_data,
    .qwr_done,
    .ctl_load,
    .ctl_slot,
    .ctl_loaded,
    .read_vector,
    .read_addr,
    .ram_ce       (qs_ce),
    .ram_we       (qs_we),
    .ram_addr     (qs_addr),
    .ram_wdata    (qs_wdata),
    .ram_rdata    (qs_rdata),
    .term_kind,
    .term_select,
    .term_low,
    .term_high
  );

  ram_64x256 u_qs (
    .clk,
    .rst_n        (rst_n_q),
    .ce           (qs_ce),
    .we           (qs_we),
    .addr         (qs_addr),
    .wdata        (qs_wdata),
    .rdata        (qs_rdata),
    .bist_run     (bist_run_in),
    .bist_status  (qs_status)
  );

  // LANES (P1 TO P4)
  logic              end_p1;
  logic              end_p4;
  logic [DIST_W-1:0] dist_a_sum;
  logic [DIST_W-1:0] dist_a_carry;
  logic [DIST_W-1:0] dist_b_sum;
  logic [DIST_W-1:0] dist_b_carry;

  score_lanes u_lanes (
    .clk,
    .rst_n        (rst_n_q),
    .beat_vector,
    .beat_start,
    .beat_end,
    .beat_data,
    .query_row    (qs_rdata),
    .end_p1,
    .end_p4,
    .dist_a_sum,
    .dist_a_carry,
    .dist_b_sum,
    .dist_b_carry
  );

  // TERMS (P1, P2)
  logic pass_a;
  logic pass_b;

  predicate u_predicate (
    .clk,
    .rst_n        (rst_n_q),
    .beat_header,
    .attr0        (beat_data[63:32]),
    .attr1        (beat_data[95:64]),
    .term_kind,
    .term_select,
    .term_low,
    .term_high,
    .pass_a,
    .pass_b
  );

  // DISTANCE AND FILTER (P5, P6)
  logic            entry_done;
  logic            entry_scanned;
  logic            entry_pass_a;
  logic            entry_pass_b;
  logic            entry_last;
  logic            entry_cent;
  logic            push_a;
  logic            push_b;
  logic [ID_W-1:0] push_id;
  logic [DIST_W-1:0] dist_a;
  logic [DIST_W-1:0] dist_b;
  logic            push_busy;

  filter u_filter (
    .clk,
    .rst_n        (rst_n_q),
    .beat_header,
    .beat_vector,
    .beat_end,
    .beat_empty,
    .beat_last,
    .beat_cent,
    .beat_id      (beat_data[ID_W-1:0]),
    .end_p1,
    .pass_a,
    .pass_b,
    .end_p4,
    .dist_a_sum,
    .dist_a_carry,
    .dist_b_sum,
    .dist_b_carry,
    .kth_a,
    .kth_b,
    .entry_done,
    .entry_scanned,
    .entry_pass_a,
    .entry_pass_b,
    .entry_last,
    .entry_cent,
    .push_a,
    .push_b,
    .push_id,
    .dist_a,
    .dist_b,
    .cent_valid,
    .cent_list,
    .cent_dist_a,
    .cent_dist_b
  );

  // CANDIDATE RINGS
  logic        cq_ce;
  logic        cq_we;
  logic [7:0]  cq_addr;
  logic [63:0] cq_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] cq_rdata;          // [63:55] written as 0
  /* verilator lint_on UNUSEDSIGNAL */

  cand_rings u_rings (
    .clk,
    .rst_n        (rst_n_q),
    .push_a,
    .push_b,
    .push_id,
    .dist_a,
    .dist_b,
    .push_busy,
    .cand_a_valid,
    .cand_a_data,
    .cand_a_credit,
    .cand_b_valid,
    .cand_b_data,
    .cand_b_credit,
    .ctl_empty,
    .ctl_stall,
    .ram_ce       (cq_ce),
    .ram_we       (cq_we),
    .ram_addr     (cq_addr),
    .ram_wdata    (cq_wdata),
    .ram_rdata    (cq_rdata[CAND_W-1:0])
  );

  ram_256x64 u_cq (
    .clk,
    .rst_n        (rst_n_q),
    .ce           (cq_ce),
    .we           (cq_we),
    .addr         (cq_addr),
    .wdata        (cq_wdata),
    .rdata        (cq_rdata),
    .bist_run     (bist_run_in),
    .bist_status  (cq_status)
  );

  // COUNTS AND REPORT
  part_counts u_counts (
    .clk,
    .rst_n        (rst_n_q),
    .entry_done,
    .entry_scanned,
    .entry_pass_a,
    .entry_pass_b,
    .entry_last,
    .entry_cent,
    .push_busy,
    .ctl_rep_valid,
    .ctl_rep_cent,
    .ctl_rep_scanned,
    .ctl_rep_pass_a,
    .ctl_rep_pass_b
  );

  // BIST
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bist_run_in <= 1'b0;
      bist_status <= '0;
    end else begin
      bist_run_in <= bist_run;
      bist_status <= {qs_status, cq_status};
    end
  end

endmodule
