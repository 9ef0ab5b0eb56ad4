// Result sink: applies res_tready back-pressure and checks every beat against the expected ones.
module res_sink
  import ivf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] res_tdata,
  input  logic         res_tvalid,
  input  logic         res_tlast,
  output logic         res_tready
);

  logic [128:0] expected [$];   // {res_tlast, res_tdata}
  int ready_percent;
  bit active;
  int jobs_seen;
  int beat_in_job;
  logic s_tvalid;
  logic s_tlast;
  logic [127:0] s_tdata;
  logic held_valid;             // a beat was offered and not taken at the last edge
  logic [128:0] held_beat;
  logic rst_last;
  logic reset_seen;             // a random start state is judged only after a reset

  initial begin
    res_tready = 1'b0;
    ready_percent = 100;
    active = 0;
    jobs_seen = 0;
    beat_in_job = 0;
    s_tvalid = 1'b0;
    s_tlast = 1'b0;
    s_tdata = '0;
    held_valid = 1'b0;
    held_beat = '0;
    rst_last = 1'b1;
    reset_seen = 1'b0;
  end

  function automatic void push(input logic [127:0] data, input logic last);
    expected.push_back({last, data});
  endfunction

  function automatic void flush();
    expected.delete();
    beat_in_job = 0;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  always @(negedge clk) begin
    s_tvalid = res_tvalid;
    s_tlast = res_tlast;
    s_tdata = res_tdata;
  end

  // A core reset drops the job in flight, so its remaining beats are no longer expected.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_last)
        flush();
      held_valid = 1'b0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (held_valid && (!s_tvalid || {s_tlast, s_tdata} !== held_beat))
        fail($sformatf("res_ beat %h withdrawn or changed before res_tready", held_beat[127:0]));
      held_valid = s_tvalid && !res_tready;
      held_beat = {s_tlast, s_tdata};
      if (res_tready && s_tvalid) begin
        if (expected.size() == 0) begin
          fail($sformatf("res_ beat %h (last %b) with none expected", s_tdata, s_tlast));
        end else begin
          logic [128:0] want;
          want = expected.pop_front();
          if (s_tdata !== want[127:0] || s_tlast !== want[128])
            fail($sformatf("res_ job %0d beat %0d: seen %h last %b, expected %h last %b",
                           jobs_seen, beat_in_job, s_tdata, s_tlast, want[127:0], want[128]));
        end
        beat_in_job++;
        if (s_tlast) begin
          jobs_seen++;
          beat_in_job = 0;
        end
      end
    end
    rst_last = rst_n;
    res_tready <= active && percent_roll(ready_percent);
  end

endmodule
