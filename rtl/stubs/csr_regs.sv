// AXI4-Lite registers on lite_clk, with the clock divider and csr_phase.
module csr_regs
  import ivf_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst_n,     // synchronized core reset
  input  logic               lite_rst_n,     // AXI4-Lite reset pin
  input  logic               test_mode,
  output logic               lite_clk,
  output logic               csr_phase,

  input  logic [11:0]        csr_awaddr,
  input  logic               csr_awvalid,
  output logic               csr_awready,
  input  logic [31:0]        csr_wdata,
  input  logic [3:0]         csr_wstrb,
  input  logic               csr_wvalid,
  output logic               csr_wready,
  output logic [1:0]         csr_bresp,
  output logic               csr_bvalid,
  input  logic               csr_bready,
  input  logic [11:0]        csr_araddr,
  input  logic               csr_arvalid,
  output logic               csr_arready,
  output logic [31:0]        csr_rdata,
  output logic [1:0]         csr_rresp,
  output logic               csr_rvalid,
  input  logic               csr_rready,
  output logic               csr_irq,

  // register values, for the core
  output logic [START_W-1:0] cent_start,
  output logic [COUNT_W-1:0] cent_count,

  // directory access, answered by list_dir on clk
  output logic               dir_tgl,
  output logic               dir_we,
  output logic [LIST_W-1:0]  dir_addr,
  output logic [DSC_W-1:0]   dir_wdata,
  input  logic               dir_ack_tgl,
  input  logic [DSC_W-1:0]   dir_rdata,

  // core events (clk pulses) and status
  input  logic               ev_job_done,
  input  logic               ev_tlast,
  input  logic               ev_range,
  input  logic               ev_cent_range,
  input  logic               ev_job_length,
  input  logic [3:0]         status_phase,
  input  logic [2:0]         status_jobs,
  input  logic               status_framed
);
endmodule
