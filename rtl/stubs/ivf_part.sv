// One scan partition: a quarter of the channel stream scored against both queries.
module ivf_part
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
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
endmodule
