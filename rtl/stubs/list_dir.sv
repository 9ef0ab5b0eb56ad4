// List directory: 2048 descriptors in an SRAM, read by the controller and the CSRs.
module list_dir
  import ivf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               rd_req,         // pulse
  input  logic [LIST_W-1:0]  rd_addr,
  output logic               rd_ack,         // pulse, with rd_data
  output logic [DSC_W-1:0]   rd_data,

  // CSR access: a toggle of csr_tgl requests, a toggle of csr_ack_tgl answers
  input  logic               csr_tgl,
  input  logic               csr_we,
  input  logic [LIST_W-1:0]  csr_addr,
  input  logic [DSC_W-1:0]   csr_wdata,
  output logic               csr_ack_tgl,
  output logic [DSC_W-1:0]   csr_rdata,

  input  logic               bist_run,
  output logic [12:0]        bist_status
);
endmodule
