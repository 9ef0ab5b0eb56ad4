// Channel quarter input registers and group framing of one partition.
module part_ingress
  import ivf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // CHANNEL QUARTER
  input  logic         chn_valid,
  input  logic         chn_first,
  input  logic         chn_empty,
  input  logic         chn_last,
  input  logic         chn_cent,
  input  logic [1:0]   chn_slot,
  input  logic [127:0] chn_data,

  // BEAT AT P0
  output logic         beat_header,
  output logic         beat_vector,
  output logic         beat_start,      // vector beat 1
  output logic         beat_end,        // vector beat 8
  output logic         beat_empty,
  output logic         beat_last,
  output logic         beat_cent,
  output logic [127:0] beat_data,

  // QUERY ROW FOR THE NEXT BEAT
  output logic         read_vector,
  output logic [5:0]   read_addr
);

  // EDGE REGISTERS
  logic       in_valid;
  logic       in_first;
  logic       in_empty;
  logic       in_last;
  logic       in_cent;
  logic [1:0] in_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chn_valid;
    end
  end

  // The beat fields take no reset, because they are read only under in_valid or
  // a nonzero beat count.
  always_ff @(posedge clk) begin
    if (chn_valid) begin
      in_first <= chn_first;
      in_empty <= chn_empty;
      in_last <= chn_last;
      in_cent <= chn_cent;
      in_slot <= chn_slot;
      beat_data <= chn_data;
    end
  end

  // BEAT COUNTER
  // position holds the index of the beat in the edge register, or of the next
  // beat when none is held. Groups are exactly nine beats, so it stays aligned
  // with chn_first.
  logic [3:0] position;
  logic [3:0] position_next;

  always_comb begin
    position_next = position;
    if (in_valid) begin
      if (position == 4'(BEATS - 1)) begin
        position_next = 4'd0;
      end else begin
        position_next = position + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position_next;
    end
  end

  // BEAT ROLES
  assign beat_header = in_valid & in_first;
  assign beat_vector = in_valid & ~in_first;
  assign beat_start = beat_vector & (position == 4'd1);
  assign beat_end = beat_vector & (position == 4'(BEATS - 1));
  assign beat_empty = in_empty;
  assign beat_last = in_last;
  assign beat_cent = in_cent;

  // NEXT ROW
  // Vector beat b reads row b-1 of its slot, one cycle ahead of the beat, so the
  // row is on the store's output in the cycle the beat sits in the edge register.
  logic [2:0] row_next;

  assign row_next = position_next[2:0] - 3'd1;
  assign read_vector = (position_next != 4'd0);
  assign read_addr = {in_slot, 1'b0, row_next};

endmodule
