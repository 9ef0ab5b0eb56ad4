// fakeram7_64x256 behind a functional port and a March C- BIST collar.
module ram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,      // one cycle after a read
  input  logic         bist_run,
  output logic [12:0]  bist_status // {done, fail, addr[10:0]}
);

  logic         bist_active;
  logic         bist_done;
  logic         bist_fail;
  logic [5:0]   bist_fail_addr;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // BIST
  mbist_march #(
    .DEPTH(64),
    .ADDR_W(6),
    .DATA_W(256)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .run(bist_run),
    .active(bist_active),
    .done(bist_done),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr),
    .ce(bist_ce),
    .we(bist_we),
    .addr(bist_addr),
    .wdata(bist_wdata),
    .rdata(rdata)
  );

  assign bist_status = {bist_done, bist_fail, 5'b0, bist_fail_addr};

  // COLLAR
  assign macro_ce = bist_active ? bist_ce : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  // MACRO
  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
