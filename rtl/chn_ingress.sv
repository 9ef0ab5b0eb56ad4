// Channel stream input registers, transfer framing and the chn_tlast check.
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

  // INPUT REGISTERS
  logic [511:0]              in_data;
  logic                      in_full;          // in_data holds a beat not yet taken
  logic                      in_last;
  logic                      in_idle;

  // TRANSFER FIFO
  logic [1:0][COUNT_W-1:0]   fifo_count;
  logic [1:0]                fifo_cent;
  logic [1:0][1:0]           fifo_slot;
  logic                      fifo_write;
  logic                      fifo_read;
  logic [1:0]                fifo_used;

  // FRAMING STATE
  logic                      started;          // a beat of the head transfer has been framed
  logic [COUNT_W-1:0]        entries_left;     // entries from the current group on
  logic [3:0]                group_beat;
  logic                      padding;          // filling a group cut by an early chn_tlast, or owed no beats
  logic                      dropping;         // discarding beats through the next chn_tlast, or until idle

  logic                      take;
  logic                      head_valid;
  logic [COUNT_W-1:0]        entries;
  logic                      group_end;
  logic                      counted_end;
  logic                      frame;
  logic                      stray;
  logic                      early;
  logic                      late;
  logic                      starved;
  logic                      close;
  logic                      padding_next;

  // BEAT DECODE
  assign take = in_full && !padding;
  assign head_valid = fifo_used != 2'd0;
  assign entries = started ? entries_left : fifo_count[fifo_read];
  assign group_end = group_beat == 4'(BEATS - 1);
  assign counted_end = group_end && entries <= COUNT_W'(4);

  assign frame = framed && take && !dropping && head_valid;
  assign stray = framed && take && !dropping && !head_valid;
  assign early = frame && in_last && !counted_end;
  assign late = frame && counted_end && !in_last;
  // With chn_idle high, the controller owes no beat, so a transfer still open gets none: it is
  // filled with empty entries to the end of its current group and closed. A drop ends there too.
  assign starved = framed && in_idle && !in_full && head_valid && !padding;
  assign close = (frame && group_end && (counted_end || in_last)) || (padding && group_end);
  assign padding_next = ((padding || early) && !group_end) || starved;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_full <= 1'b0;
      in_idle <= 1'b0;
    end else begin
      in_full <= (chn_tvalid && chn_tready) || (in_full && padding);
      in_idle <= chn_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (chn_tready) begin
      in_data <= chn_tdata;
      in_last <= chn_tlast;
    end
  end

  // Beats still owed from before a core reset are dropped until the controller reports idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed <= 1'b0;
    end else if (in_idle) begin
      framed <= 1'b1;
    end
  end

  // TRANSFER FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_read <= 1'b0;
      fifo_used <= '0;
    end else begin
      if (xfer_push) begin
        fifo_write <= !fifo_write;
      end
      if (close) begin
        fifo_read <= !fifo_read;
      end
      fifo_used <= fifo_used + 2'(xfer_push) - 2'(close);
    end
  end

  always_ff @(posedge clk) begin
    if (xfer_push) begin
      fifo_count[fifo_write] <= xfer_count;
      fifo_cent[fifo_write] <= xfer_cent;
      fifo_slot[fifo_write] <= xfer_slot;
    end
  end

  // GROUP FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      entries_left <= '0;
      group_beat <= '0;
      padding <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (frame || padding) begin
        group_beat <= group_end ? 4'd0 : group_beat + 4'd1;
      end
      if (close) begin
        started <= 1'b0;
      end else if (frame) begin
        started <= 1'b1;
      end
      if (frame) begin
        entries_left <= group_end ? entries - COUNT_W'(4) : entries;
      end
      padding <= padding_next;
      if (late || (stray && !in_last)) begin
        dropping <= 1'b1;
      end else if ((take && in_last) || (in_idle && !in_full)) begin
        dropping <= 1'b0;
      end
    end
  end

  // PARTITION BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      xfer_end <= 1'b0;
      ev_tlast <= 1'b0;
    end else begin
      p_valid <= frame || padding;
      xfer_end <= close;
      ev_tlast <= early || late || starved;
    end
  end

  // The partitions look at a beat's fields only under p_valid.
  always_ff @(posedge clk) begin
    p_first <= (frame || padding) && group_beat == 4'd0;
    for (int q = 0; q < 4; q++) begin
      p_empty[q] <= padding || entries <= COUNT_W'(q);
    end
    p_last <= close;
    p_cent <= fifo_cent[fifo_read];
    p_slot <= fifo_slot[fifo_read];
    p_data <= in_data;
  end

  // STREAM READY
  // A stall lowers chn_tready at the next edge, so one more beat is accepted after it
  // arrives here. A ring that reaches 112 is seen here two registers later (ctl_stall and
  // the top's register beside the partition), so three beats follow it, and up to nine
  // beats accepted before it are still on their way to P5. That is 12 beats, against the
  // 20 cycles that the ring threshold and the ranker buffers allow for.
  // Padding a cut group parks the next beat in in_data, so ready also drops while padding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chn_tready <= 1'b0;
    end else begin
      chn_tready <= !(|part_stall) && !cent_stall && !padding_next;
    end
  end

endmodule
