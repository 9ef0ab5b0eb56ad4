// Job sequencing: centroid phase, list expansion rule, descriptor issue and result phase.
module expand_ctrl
  import ivf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // jobs
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [1:0]            job_slot,
  input  logic [31:0]           job_tag,
  input  logic [K_W-1:0]        job_k_a,
  input  logic [NPROBE_W-1:0]   job_nprobe_a,
  input  logic [K_W-1:0]        job_k_b,
  input  logic [NPROBE_W-1:0]   job_nprobe_b,
  output logic                  slot_free,

  // CSR values, static during a job
  input  logic [START_W-1:0]    cent_start,
  input  logic [COUNT_W-1:0]    cent_count,

  // term load in the partitions
  output logic                  ctl_load,
  output logic [1:0]            ctl_slot,
  input  logic [3:0]            ctl_loaded,

  // partition reports, one per partition per transfer
  input  logic [3:0]            rep_valid,
  input  logic [3:0]            rep_cent,
  input  logic [3:0][PCOUNT_W-1:0] rep_scanned,
  input  logic [3:0][PCOUNT_W-1:0] rep_pass_a,
  input  logic [3:0][PCOUNT_W-1:0] rep_pass_b,

  // rankers, index 0 for query A
  output logic [1:0]            rk_start,
  output logic [1:0]            rk_table_done,
  input  logic [1:0]            rk_sorted,
  input  logic [1:0][7:0]       rk_count,
  input  logic [1:0][7:0]       rk_first_free,
  output logic [1:0]            rk_pick_req,
  input  logic [1:0]            rk_pick_ack,
  input  logic [1:0][LIST_W-1:0] rk_pick_list,
  output logic [1:0]            rk_srch_req,
  output logic [LIST_W-1:0]     rk_srch_list,
  input  logic [1:0]            rk_srch_ack,
  input  logic [1:0]            rk_srch_hit,

  // directory
  output logic                  dir_req,
  output logic [LIST_W-1:0]     dir_addr,
  input  logic                  dir_ack,
  input  logic [DSC_W-1:0]      dir_data,

  // descriptors and transfer tracking
  output logic [DSC_W-1:0]      dsc_data,
  output logic                  dsc_valid,
  input  logic                  dsc_ready,
  input  logic                  framed,
  output logic                  xfer_push,
  output logic [COUNT_W-1:0]    xfer_count,
  output logic                  xfer_cent,
  output logic [1:0]            xfer_slot,
  input  logic                  xfer_end,

  // heaps
  output logic                  hp_start,
  output logic [1:0][K_W-1:0]   hp_k,
  input  logic [1:0]            hp_idle,
  input  logic [3:0]            part_empty,     // ctl_empty of each partition

  // results
  output logic                  res_start,
  output logic [31:0]           res_tag,
  output logic [7:0]            res_events,
  input  logic                  res_done,

  // events and status for the CSRs
  input  logic                  ev_tlast,
  input  logic                  ev_job_length,
  output logic                  ev_job_done,
  output logic                  ev_range,
  output logic                  ev_cent_range,
  output logic [3:0]            status
);
endmodule
