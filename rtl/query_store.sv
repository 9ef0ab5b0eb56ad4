// Query store access: vector rows for the lanes, row writes and term loads in free cycles.
module query_store
  import ivf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // ROW WRITES
  input  logic                         qwr_valid,
  input  logic [5:0]                   qwr_addr,
  input  logic [255:0]                 qwr_data,
  output logic                         qwr_done,

  // TERM LOAD
  input  logic                         ctl_load,
  input  logic [1:0]                   ctl_slot,
  output logic                         ctl_loaded,

  // VECTOR READ FOR THE NEXT BEAT
  input  logic                         read_vector,
  input  logic [5:0]                   read_addr,

  // SRAM
  output logic                         ram_ce,
  output logic                         ram_we,
  output logic [5:0]                   ram_addr,
  output logic [255:0]                 ram_wdata,
  input  logic [255:0]                 ram_rdata,

  // TERM REGISTERS, QUERY A IN 0 TO TERMS-1
  output logic [2*TERMS-1:0][1:0]      term_kind,
  output logic [2*TERMS-1:0]           term_select,
  output logic [2*TERMS-1:0][31:0]     term_low,    // lo or value
  output logic [2*TERMS-1:0][31:0]     term_high    // hi or mask
);

  // ACCESS CHOICE
  // A cycle with no vector read pending is free. A term read takes it first,
  // so a load finishes within TERM_ROWS free cycles whatever the writes do.
  logic       write_pending;
  logic [5:0] write_addr;
  logic       load_issue;
  logic [1:0] load_slot;
  logic [2:0] load_row;
  logic       term_go;
  logic       write_go;

  assign term_go = ~read_vector & load_issue;
  assign write_go = ~read_vector & ~load_issue & write_pending;

  assign ram_ce = read_vector | term_go | write_go;
  assign ram_we = write_go;

  always_comb begin
    if (read_vector) begin
      ram_addr = read_addr;
    end else if (load_issue) begin
      ram_addr = {load_slot, 1'b1, load_row};
    end else begin
      ram_addr = write_addr;
    end
  end

  // ROW WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      qwr_done <= 1'b0;
    end else begin
      write_pending <= qwr_valid | (write_pending & ~write_go);
      qwr_done <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (qwr_valid) begin
      write_addr <= qwr_addr;
      ram_wdata <= qwr_data;
    end
  end

  // TERM LOAD SEQUENCE
  logic       load_request;
  logic       capture_valid;
  logic [2:0] capture_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_issue <= 1'b0;
      load_row <= '0;
      capture_valid <= 1'b0;
      ctl_loaded <= 1'b0;
    end else begin
      load_request <= ctl_load;
      if (load_request) begin
        load_issue <= 1'b1;
        load_row <= '0;
      end else if (term_go) begin
        load_row <= load_row + 3'd1;
        if (load_row == 3'(TERM_ROWS - 1)) begin
          load_issue <= 1'b0;
        end
      end
      capture_valid <= term_go;
      ctl_loaded <= capture_valid & (capture_row == 3'(TERM_ROWS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (ctl_load) begin
      load_slot <= ctl_slot;
    end
    capture_row <= load_row;
  end

  // TERM REGISTERS
  // Row 8+r of a slot holds flat terms 2r and 2r+1 in its low and high halves.
  // The terms take no reset, because a job's list transfers are issued only
  // after ctl_loaded, and centroids pass whatever the terms hold.
  for (genvar term = 0; term < 2 * TERMS; term++) begin : g_term
    localparam int ROW = term / 2;
    localparam int BASE = 128 * (term % 2);

    always_ff @(posedge clk) begin
      if (capture_valid && capture_row == 3'(ROW)) begin
        term_low[term] <= ram_rdata[BASE +: 32];
        term_high[term] <= ram_rdata[BASE + 32 +: 32];
        term_kind[term] <= ram_rdata[BASE + 64 +: 2];
        term_select[term] <= ram_rdata[BASE + 66];
      end
    end
  end

  // CHECKS
  // Gate-level runs start from random state, so nothing is judged until a
  // core reset of the minimum length (16 cycles) has been seen.
  logic checks_on;
  int   reset_cycles;

  initial begin
    checks_on = 1'b0;
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles >= 15) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(qwr_valid && write_pending && !write_go));
      assert (!(ctl_load && (load_issue || load_request || capture_valid)));
    end
  end

endmodule
