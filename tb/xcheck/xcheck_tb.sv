`timescale 1ns/1ps
// Four-state check that every control output of ivf_engine is known once the resets have acted.
module xcheck_tb;

  localparam logic [31:0] ID_VALUE = 32'h1F5C_0001;

  // CLOCKS
  logic clk = 1'b0;
  logic jtag_tck = 1'b0;

  always #0.4167 clk = ~clk;

  initial begin
    #3.7;
    forever #20 jtag_tck = ~jtag_tck;
  end

  // PORTS
  logic         rst_n = 1'b1;
  logic         lite_rst_n = 1'b1;
  logic         jtag_trst_n = 1'b0;
  logic [511:0] chn_tdata = '0;
  logic         chn_tvalid = 1'b0;
  logic         chn_tlast = 1'b0;
  logic         chn_idle = 1'b1;
  logic         chn_tready;
  logic [38:0]  dsc_data;
  logic         dsc_valid;
  logic         dsc_ready = 1'b1;
  logic [255:0] qry_tdata = '0;
  logic         qry_tvalid = 1'b0;
  logic         qry_tlast = 1'b0;
  logic         qry_tready;
  logic [127:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready = 1'b1;
  logic [11:0]  csr_awaddr = '0;
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [31:0]  csr_wdata = '0;
  logic [3:0]   csr_wstrb = '0;
  logic         csr_wvalid = 1'b0;
  logic         csr_wready;
  logic [1:0]   csr_bresp;
  logic         csr_bvalid;
  logic         csr_bready = 1'b1;
  logic [11:0]  csr_araddr = '0;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_rvalid;
  logic         csr_rready = 1'b1;
  logic         csr_irq;
  logic         csr_phase;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  ivf_engine dut (
    .clk(clk), .rst_n(rst_n),
    .chn_tdata(chn_tdata), .chn_tvalid(chn_tvalid), .chn_tlast(chn_tlast), .chn_tready(chn_tready), .chn_idle(chn_idle),
    .dsc_data(dsc_data), .dsc_valid(dsc_valid), .dsc_ready(dsc_ready),
    .qry_tdata(qry_tdata), .qry_tvalid(qry_tvalid), .qry_tlast(qry_tlast), .qry_tready(qry_tready),
    .res_tdata(res_tdata), .res_tvalid(res_tvalid), .res_tlast(res_tlast), .res_tready(res_tready),
    .lite_rst_n(lite_rst_n),
    .csr_awaddr(csr_awaddr), .csr_awvalid(csr_awvalid), .csr_awready(csr_awready),
    .csr_wdata(csr_wdata), .csr_wstrb(csr_wstrb), .csr_wvalid(csr_wvalid), .csr_wready(csr_wready),
    .csr_bresp(csr_bresp), .csr_bvalid(csr_bvalid), .csr_bready(csr_bready),
    .csr_araddr(csr_araddr), .csr_arvalid(csr_arvalid), .csr_arready(csr_arready),
    .csr_rdata(csr_rdata), .csr_rresp(csr_rresp), .csr_rvalid(csr_rvalid), .csr_rready(csr_rready),
    .csr_irq(csr_irq), .csr_phase(csr_phase),
    .jtag_tck(jtag_tck), .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo), .jtag_tdo_en(jtag_tdo_en),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  wire [12:0] control = {chn_tready, dsc_valid, qry_tready, res_tvalid, csr_awready, csr_wready, csr_bvalid,
                         csr_arready, csr_rvalid, csr_irq, csr_phase, jtag_tdo_en, res_tvalid & res_tlast};
  bit checking = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking && $isunknown(control) && errors < 10) begin
      errors++;
      $display("XCHECK FAIL at %0.3f ns: unknown control output {chn_tready, dsc_valid, qry_tready, res_tvalid, csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid, csr_irq, csr_phase, jtag_tdo_en, res_tlast} = %b",
               $realtime, control);
    end
  end

  // AXI4-LITE READ
  // The master runs on clk, acts only at the edges that csr_phase marks and
  // changes its inputs at the core edge after, since lite_clk rises in the
  // same time step as clk and would otherwise see the new values.
  task automatic read_id;
    logic phase;
    logic ready;
    logic valid;
    logic [31:0] data;
    bit started;
    bit taken;
    bit drop;
    started = 0;
    taken = 0;
    drop = 0;
    for (int cycles = 0; cycles < 128; cycles++) begin
      @(negedge clk);
      phase = csr_phase;
      ready = csr_arready;
      valid = csr_rvalid;
      data = csr_rdata;
      @(posedge clk);
      if (drop) begin
        csr_arvalid <= 1'b0;
        drop = 0;
      end
      if (phase === 1'b1) begin
        if (taken && valid === 1'b1) begin
          if (data !== ID_VALUE) begin
            errors++;
            $display("XCHECK FAIL: ID reads %h in the first read after reset, expected %h", data, ID_VALUE);
          end
          return;
        end
        if (started && !taken && ready === 1'b1) begin
          taken = 1;
          drop = 1;
        end
        if (!started) begin
          started = 1;
          @(posedge clk);
          csr_arvalid <= 1'b1;
        end
      end
    end
    errors++;
    $display("XCHECK FAIL: the first AXI4-Lite read after reset got no answer (arready %b, rvalid %b, csr_phase %b)",
             csr_arready, csr_rvalid, csr_phase);
  endtask

  // RESETS
  // From the unknown start, each reset at its minimum length, all released at one clk edge.
  initial begin
    repeat (34) @(posedge clk);
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    lite_rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    jtag_trst_n <= 1'b1;
    repeat (6) @(posedge clk);
    checking = 1;
    $display("XCHECK START");
    read_id();
    repeat (200) @(posedge clk);

    // each functional reset alone
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    lite_rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    lite_rst_n <= 1'b1;
    read_id();
    repeat (100) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
