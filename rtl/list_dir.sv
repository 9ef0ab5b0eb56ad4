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

  logic              csr_tgl_in;     // csr_tgl taken on clk
  logic              csr_busy;
  logic              csr_go;

  // SRAM PORT REGISTERS
  logic              ram_ce;
  logic              ram_we;
  logic [LIST_W-1:0] ram_addr;
  logic [DSC_W-1:0]  ram_wdata;
  logic [DSC_W-1:0]  ram_rdata;

  // ACCESS PIPELINE
  logic              rd_access;
  logic              rd_read;
  logic              csr_access;
  logic              csr_read;
  logic              csr_write_read;

  // A request is pending while the sampled toggle differs from the answer, so a CSR-side reset
  // that clears csr_tgl costs one spare access and never a lost answer.
  assign csr_go = csr_tgl_in != csr_ack_tgl && !csr_busy && !rd_req;

  // REQUESTS
  // A descriptor read takes the SRAM first and a CSR access waits for the next free cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_tgl_in <= 1'b0;
      csr_busy <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= '0;
      ram_wdata <= '0;
      rd_access <= 1'b0;
      csr_access <= 1'b0;
    end else begin
      csr_tgl_in <= csr_tgl;
      ram_ce <= rd_req || csr_go;
      ram_we <= csr_go && csr_we;
      rd_access <= rd_req;
      csr_access <= csr_go;
      if (rd_req) begin
        ram_addr <= rd_addr;
      end else if (csr_go) begin
        ram_addr <= csr_addr;
        ram_wdata <= csr_wdata;
      end
      if (csr_go) begin
        csr_busy <= 1'b1;
      end else if (csr_read) begin
        csr_busy <= 1'b0;
      end
    end
  end

  ram_2048x39 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_run(bist_run),
    .bist_status(bist_status)
  );

  // ANSWERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_read <= 1'b0;
      csr_read <= 1'b0;
      csr_write_read <= 1'b0;
      rd_ack <= 1'b0;
      rd_data <= '0;
      csr_ack_tgl <= 1'b0;
      csr_rdata <= '0;
    end else begin
      rd_read <= rd_access;
      csr_read <= csr_access;
      csr_write_read <= ram_we;
      rd_ack <= rd_read;
      if (rd_read) begin
        rd_data <= ram_rdata;
      end
      if (csr_read) begin
        csr_ack_tgl <= !csr_ack_tgl;
        if (!csr_write_read) begin
          csr_rdata <= ram_rdata;
        end
      end
    end
  end

endmodule
