// One query's k nearest candidates, as a 4-ary max-heap in a 64x256 SRAM.
module merge_heap
  import ivf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,          // pulse: a new list phase
  input  logic [K_W-1:0]         k,              // 0 to 256, taken at start

  // candidates from the four partitions, with two credits each
  input  logic [3:0]             cand_valid,
  input  logic [3:0][CAND_W-1:0] cand_data,
  output logic [3:0]             cand_credit,    // pulse per freed buffer entry

  output logic [DIST_W-1:0]      kth,            // root distance once k are held, else all ones
  output logic                   idle,           // nothing buffered, arriving or in progress
  output logic [K_W-1:0]         held,           // entries held, 0 to k

  // sorted drain, nearest first
  input  logic                   drain,          // pulse
  output logic                   out_valid,
  output logic [CAND_W-1:0]      out_data,
  output logic                   out_last,
  input  logic                   out_ready,

  input  logic                   bist_run,
  output logic [12:0]            bist_status
);
endmodule
