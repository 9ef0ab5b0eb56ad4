// Keeps a query's nearest 128 centroids and hands them out nearest first.
module probe_ranker
  import ivf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,          // pulse: a new centroid phase
  input  logic [3:0]             cent_valid,
  input  logic [3:0][LIST_W-1:0] cent_list,
  input  logic [3:0][DIST_W-1:0] cent_dist,
  output logic                   cent_stall,     // input buffers nearly full
  input  logic                   table_done,     // pulse: every centroid has been delivered
  output logic                   sorted,         // level: ranking complete, until the next start
  output logic [7:0]             count,          // entries ranked, 0 to 128
  output logic [7:0]             first_free,     // rank of the nearest unconsumed entry, count if none

  // take the nearest unconsumed entry and mark it consumed
  input  logic                   pick_req,
  output logic                   pick_ack,       // pulse
  output logic [LIST_W-1:0]      pick_list,

  // mark a list consumed if it is in this ranking
  input  logic                   srch_req,
  input  logic [LIST_W-1:0]      srch_list,
  output logic                   srch_ack,       // pulse
  output logic                   srch_hit,

  input  logic                   bist_run,
  output logic [12:0]            bist_status
);
endmodule
