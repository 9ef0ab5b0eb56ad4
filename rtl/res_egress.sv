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

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY,
    LAST
  } state_t;

  function automatic logic [63:0] result_half(input logic [CAND_W-1:0] entry);
    return {9'b0, entry[DIST_W-1:0], entry[CAND_W-1:DIST_W]};
  endfunction

  state_t            state;
  logic              part;           // 0 A, 1 B
  logic [K_W-1:0]    remaining;      // results not yet taken from the heap
  logic              remaining_zero;
  logic              remaining_one;
  logic              have_first;
  logic [CAND_W-1:0] first;

  logic              beat_free;
  logic              take_allowed;
  logic              take;
  logic [CAND_W-1:0] entry;
  logic [127:0]      header;

  // Entries are taken only into an empty output register, so in_ready does not depend on res_tready.
  // The counter's end values are kept as flags, so in_ready, which reaches deep into
  // the heaps, is a few gates from registers.
  assign beat_free = !res_tvalid;
  assign take_allowed = state == BODY && !remaining_zero && (beat_free || (!have_first && !remaining_one));
  assign in_ready[0] = take_allowed && !part;
  assign in_ready[1] = take_allowed && part;
  assign take = in_valid[part] && take_allowed;
  assign entry = in_data[part];

  // tag and events are held by the controller until the next start
  assign header = {64'b0, events, 7'b0, held[part], 7'b0, part, tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      part <= 1'b0;
      remaining <= '0;
      have_first <= 1'b0;
      first <= '0;
      drain <= '0;
      done <= 1'b0;
      res_tdata <= '0;
      res_tvalid <= 1'b0;
      res_tlast <= 1'b0;
    end else begin
      drain <= '0;
      done <= 1'b0;
      if (res_tvalid && res_tready) begin
        res_tvalid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            part <= 1'b0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (beat_free) begin
            res_tdata <= header;
            res_tvalid <= 1'b1;
            res_tlast <= part && held[1] == '0;
            remaining <= held[part];
            drain[part] <= 1'b1;
            if (part && held[1] == '0) begin
              state <= LAST;
            end else begin
              state <= BODY;
            end
          end
        end

        // two results to a beat, the second half 0 when r is odd
        BODY: begin
          if (take) begin
            remaining <= remaining - 1'b1;
            if (have_first) begin
              res_tdata <= {result_half(entry), result_half(first)};
              res_tvalid <= 1'b1;
              res_tlast <= part && remaining_one;
              have_first <= 1'b0;
            end else if (remaining_one) begin
              res_tdata <= {64'b0, result_half(entry)};
              res_tvalid <= 1'b1;
              res_tlast <= part;
            end else begin
              first <= entry;
              have_first <= 1'b1;
            end
            if (part && remaining_one) begin
              state <= LAST;
            end
          end else if (remaining_zero) begin
            part <= 1'b1;
            state <= HEADER;
          end
        end

        LAST: begin
          if (res_tvalid && res_tready) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REMAINING FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining_zero <= 1'b1;
      remaining_one <= 1'b0;
    end else if (state == HEADER && beat_free) begin
      remaining_zero <= held[part] == '0;
      remaining_one <= held[part] == K_W'(1);
    end else if (state == BODY && take) begin
      remaining_zero <= remaining_one;
      remaining_one <= remaining == K_W'(2);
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
      assert (remaining_zero == (remaining == '0));
      assert (remaining_one == (remaining == K_W'(1)));
    end
    if (checks_on && rst_n && take) begin
      assert (in_last[part] == (remaining == K_W'(1)));
    end
  end

endmodule
