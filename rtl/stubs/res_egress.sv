// Result stream: a header and the sorted results of query A, then of query B.
module res_egress
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,          // pulse
  input  logic [31:0]         tag,
  input  logic [7:0]          events,
  output logic                done,           // pulse: the last beat has left

  input  logic [1:0][K_W-1:0] held,
  output logic [1:0]          drain,          // pulse to each heap in turn
  input  logic [1:0]          in_valid,
  input  logic [1:0][CAND_W-1:0] in_data,
  input  logic [1:0]          in_last,
  output logic [1:0]          in_ready,

  output logic [127:0]        res_tdata,
  output logic                res_tvalid,
  output logic                res_tlast,
  input  logic                res_tready
);
endmodule
