// March C- sequencer for one single-port SRAM.
module mbist_march #(
  parameter int DEPTH = 64,
  parameter int ADDR_W = 6,
  parameter int DATA_W = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,        // a rise starts one run
  output logic              active,     // the collar gives the SRAM to the sequencer
  output logic              done,
  output logic              fail,
  output logic [ADDR_W-1:0] fail_addr,
  output logic              ce,
  output logic              we,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  input  logic [DATA_W-1:0] rdata
);
endmodule
