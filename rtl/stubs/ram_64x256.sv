// fakeram7_64x256 behind a functional port and a March C- BIST collar.
module ram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,           // one cycle after a read
  input  logic         bist_run,
  output logic [12:0]  bist_status      // {done, fail, addr[10:0]}
);
endmodule
