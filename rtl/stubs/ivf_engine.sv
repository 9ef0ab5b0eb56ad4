// Filtered IVF scan engine for one HBM3E channel.
module ivf_engine
  import ivf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // CHANNEL STREAM
  input  logic [511:0] chn_tdata,
  input  logic         chn_tvalid,
  input  logic         chn_tlast,
  output logic         chn_tready,
  input  logic         chn_idle,

  // DESCRIPTORS
  output logic [38:0]  dsc_data,
  output logic         dsc_valid,
  input  logic         dsc_ready,

  // NOC JOBS
  input  logic [255:0] qry_tdata,
  input  logic         qry_tvalid,
  input  logic         qry_tlast,
  output logic         qry_tready,

  // RESULTS
  output logic [127:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // AXI4-LITE
  input  logic         lite_rst_n,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic         csr_irq,
  output logic         csr_phase,

  // TAP
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  input  logic         jtag_trst_n,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);
endmodule
