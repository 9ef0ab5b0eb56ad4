// NoC job source: presents queued job beats with optional qry_tvalid gaps.
module noc_source
  import ivf_tb_pkg::*;
(
  input  logic         clk,
  output logic [255:0] qry_tdata,
  output logic         qry_tvalid,
  output logic         qry_tlast,
  input  logic         qry_tready
);

  logic [256:0] beats [$];   // {qry_tlast, qry_tdata}
  int gap_percent;
  int blocked_run;
  int longest_block;
  logic s_tready;

  initial begin
    qry_tdata = '0;
    qry_tvalid = 1'b0;
    qry_tlast = 1'b0;
    gap_percent = 0;
    blocked_run = 0;
    longest_block = 0;
    s_tready = 1'b0;
  end

  function automatic void push(input logic [255:0] data, input logic last);
    beats.push_back({last, data});
  endfunction

  function automatic void flush();
    beats.delete();
  endfunction

  function automatic bit busy();
    return beats.size() > 0 || qry_tvalid;
  endfunction

  always @(negedge clk)
    s_tready = qry_tready;

  always @(posedge clk) begin
    if (qry_tvalid && s_tready) begin
      blocked_run = 0;
    end else if (qry_tvalid) begin
      blocked_run++;
      if (blocked_run > longest_block)
        longest_block = blocked_run;
    end

    if (!qry_tvalid || s_tready) begin
      if (beats.size() > 0 && !percent_roll(gap_percent)) begin
        logic [256:0] next;
        next = beats.pop_front();
        qry_tdata <= next[255:0];
        qry_tlast <= next[256];
        qry_tvalid <= 1'b1;
      end else if (qry_tvalid) begin
        qry_tdata <= random_bits();
        qry_tlast <= 1'($urandom_range(1));
        qry_tvalid <= 1'b0;
      end
    end
  end

endmodule
