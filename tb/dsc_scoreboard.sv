// Descriptor scoreboard: every descriptor taken must be the next one of the model's sequence.
module dsc_scoreboard
  import ivf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [38:0] dsc_data,
  input  logic        dsc_valid,
  input  logic        dsc_ready
);

  logic [38:0] expected [$];
  int issued;
  logic s_valid;
  logic [38:0] s_data;
  logic held_valid;
  logic [38:0] held_data;
  logic rst_last;
  logic reset_seen;   // a random start state is judged only after a reset

  initial begin
    issued = 0;
    s_valid = 1'b0;
    s_data = '0;
    held_valid = 1'b0;
    held_data = '0;
    rst_last = 1'b1;
    reset_seen = 1'b0;
  end

  function automatic void push(input logic [38:0] descriptor);
    expected.push_back(descriptor);
  endfunction

  function automatic void flush();
    expected.delete();
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  always @(negedge clk) begin
    s_valid = dsc_valid;
    s_data = dsc_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (rst_last)
        flush();
      held_valid = 1'b0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      if (held_valid && (!s_valid || s_data !== held_data))
        fail($sformatf("descriptor 0x%010h withdrawn or changed before dsc_ready", held_data));
      held_valid = s_valid && !dsc_ready;
      held_data = s_data;
      if (dsc_ready && s_valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("descriptor %0d: seen start 0x%07h count %0d with none expected",
                         issued, s_data[38:13], s_data[12:0]));
        end else begin
          logic [38:0] want;
          want = expected.pop_front();
          if (s_data !== want)
            fail($sformatf("descriptor %0d: seen start 0x%07h count %0d, expected start 0x%07h count %0d",
                           issued, s_data[38:13], s_data[12:0], want[38:13], want[12:0]));
        end
        issued++;
      end
    end
    rst_last = rst_n;
  end

endmodule
