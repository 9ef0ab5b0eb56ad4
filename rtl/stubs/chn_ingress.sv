// Channel stream input: registers, transfer framing, tlast check and quarter split.
module chn_ingress
  import ivf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [511:0]       chn_tdata,
  input  logic               chn_tvalid,
  input  logic               chn_tlast,
  output logic               chn_tready,
  input  logic               chn_idle,
  output logic               framed,          // chn_idle seen since reset; descriptors may issue

  // transfers issued by expand_ctrl, pushed at the descriptor handshake
  input  logic               xfer_push,
  input  logic [COUNT_W-1:0] xfer_count,
  input  logic               xfer_cent,
  input  logic [1:0]         xfer_slot,
  output logic               xfer_end,        // pulse: the transfer at the head has ended
  output logic               ev_tlast,        // pulse: chn_tlast misplaced

  input  logic [3:0]         part_stall,
  input  logic               cent_stall,

  // to the partitions, registered at the south edge
  output logic               p_valid,
  output logic               p_first,
  output logic [3:0]         p_empty,
  output logic               p_last,
  output logic               p_cent,
  output logic [1:0]         p_slot,
  output logic [3:0][127:0]  p_data
);
endmodule
