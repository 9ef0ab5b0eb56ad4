// NoC job parser, slot allocation and query-row broadcast.
module qry_ingress
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [255:0]        qry_tdata,
  input  logic                qry_tvalid,
  input  logic                qry_tlast,
  output logic                qry_tready,

  // row writes to the four query stores
  output logic                qwr_valid,
  output logic [5:0]          qwr_addr,
  output logic [255:0]        qwr_data,
  input  logic [3:0]          qwr_done,

  // parsed jobs, in arrival order, once all their rows are written
  output logic                job_valid,
  input  logic                job_ready,
  output logic [1:0]          job_slot,
  output logic [31:0]         job_tag,
  output logic [K_W-1:0]      job_k_a,
  output logic [NPROBE_W-1:0] job_nprobe_a,
  output logic [K_W-1:0]      job_k_b,
  output logic [NPROBE_W-1:0] job_nprobe_b,

  input  logic                slot_free,      // pulse: the oldest running job has left the list phase
  output logic [2:0]          jobs_held,
  output logic                ev_job_length   // pulse
);
endmodule
