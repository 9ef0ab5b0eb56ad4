// Channel controller model: serves the descriptors it accepted, in order, from an HBM image.
module chn_model
  import ivf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [511:0] chn_tdata,
  output logic         chn_tvalid,
  output logic         chn_tlast,
  input  logic         chn_tready,
  output logic         chn_idle,
  input  logic [38:0]  dsc_data,
  input  logic         dsc_valid,
  output logic         dsc_ready
);

  typedef struct {
    logic [25:0] start;
    logic [12:0] count;
    int          beats;          // through chn_tlast
    int          counted;        // from the count
    longint      first_cycle;    // earliest cycle of the first beat
    bit          list;
    bit          orphan;         // accepted before a core reset
    bit          no_tlast;       // ends at the counted beat with chn_tlast low
  } transfer_t;

  logic [511:0] hbm [int unsigned];
  transfer_t transfers [$];
  int beat;
  int outstanding;
  bit recovering;

  // SETTINGS
  bit active;
  int gap_percent;
  int ready_percent;
  int latency;
  logic [38:0] cent_dsc;
  logic [38:0] tlast_dsc;
  int tlast_shift;
  bit tlast_missing;
  bit tlast_armed;
  int owed_after_missing;        // transfers owed when the one without chn_tlast ended

  // MEASUREMENTS
  longint list_valid_cycles;
  longint list_stall_cycles;
  longint list_slots;
  real list_start_ns;
  real list_end_ns;
  bit list_started;

  logic s_tready;
  logic s_dsc_valid;
  logic [38:0] s_dsc_data;

  initial begin
    chn_tdata = '0;
    chn_tvalid = 1'b0;
    chn_tlast = 1'b0;
    chn_idle = 1'b1;
    dsc_ready = 1'b0;
    beat = 0;
    outstanding = 0;
    recovering = 0;
    active = 0;
    gap_percent = 0;
    ready_percent = 100;
    latency = 0;
    cent_dsc = '0;
    tlast_dsc = '0;
    tlast_shift = 0;
    tlast_missing = 0;
    tlast_armed = 0;
    owed_after_missing = -1;
    list_valid_cycles = 0;
    list_stall_cycles = 0;
    list_slots = 0;
    list_start_ns = 0.0;
    list_end_ns = 0.0;
    list_started = 0;
    s_tready = 1'b0;
    s_dsc_valid = 1'b0;
    s_dsc_data = '0;
  end

  function automatic logic [511:0] beat_data(int unsigned address);
    if (hbm.exists(address))
      return hbm[address];
    return {16{address ^ 32'h5A5A_0000}};
  endfunction

  task automatic arm_tlast(input logic [38:0] descriptor, input int shift);
    tlast_dsc = descriptor;
    tlast_shift = shift;
    tlast_missing = 0;
    tlast_armed = 1;
  endtask

  task automatic arm_missing_tlast(input logic [38:0] descriptor);
    tlast_dsc = descriptor;
    tlast_shift = 0;
    tlast_missing = 1;
    tlast_armed = 1;
    owed_after_missing = -1;
  endtask

  always @(negedge clk) begin
    s_tready = chn_tready;
    s_dsc_valid = dsc_valid;
    s_dsc_data = dsc_data;
  end

  always @(posedge clk) begin
    transfer_t head;

    // RECOVERY RULE
    // A core reset leaves the owed beats with no descriptor on the engine's side.
    if (!rst_n) begin
      outstanding = 0;
      recovering = 1;
      foreach (transfers[i])
        transfers[i].orphan = 1;
    end
    if (recovering && rst_n && s_dsc_valid)
      fail("dsc_valid high after a core reset before chn_idle was seen high");
    if (recovering && rst_n && chn_idle)
      recovering = 0;

    // DESCRIPTOR HANDSHAKE
    if (dsc_ready && s_dsc_valid) begin
      if (s_dsc_data[12:0] == 13'd0) begin
        fail($sformatf("descriptor 0x%010h with count 0 issued", s_dsc_data));
      end else begin
        transfer_t accepted;
        if (outstanding >= 2 && rst_n)
          fail($sformatf("descriptor 0x%010h issued while two are outstanding", s_dsc_data));
        accepted.start = s_dsc_data[38:13];
        accepted.count = s_dsc_data[12:0];
        accepted.counted = ((int'(accepted.count) + 3) / 4) * 9;
        accepted.beats = accepted.counted;
        accepted.first_cycle = longint'(cycle) + latency;
        accepted.list = (s_dsc_data != cent_dsc);
        accepted.orphan = !rst_n;
        accepted.no_tlast = 0;
        if (tlast_armed && s_dsc_data == tlast_dsc) begin
          accepted.beats = accepted.counted + tlast_shift;
          accepted.no_tlast = tlast_missing;
          tlast_armed = 0;
          if (tlast_missing)
            note($sformatf("chn_tlast of transfer 0x%010h left out", s_dsc_data));
          else
            note($sformatf("chn_tlast of transfer 0x%010h moved by %0d beats", s_dsc_data, tlast_shift));
        end
        transfers.push_back(accepted);
        if (!accepted.orphan)
          outstanding++;
        if (accepted.list)
          list_slots += ((int'(accepted.count) + 3) / 4) * 4;
      end
    end

    // BEAT HANDSHAKE
    if (chn_tvalid && transfers.size() > 0) begin
      head = transfers[0];
      if (head.list && !head.orphan) begin
        list_valid_cycles++;
        if (!s_tready)
          list_stall_cycles++;
        if (!list_started) begin
          list_started = 1;
          list_start_ns = $realtime / 1.0ns;
        end
      end
      if (s_tready) begin
        beat++;
        if (!head.orphan && (beat == head.counted || (chn_tlast && beat < head.counted)))
          outstanding--;
        if (head.list && !head.orphan)
          list_end_ns = $realtime / 1.0ns;
        if (chn_tlast || (head.no_tlast && beat == head.counted)) begin
          void'(transfers.pop_front());
          beat = 0;
          if (head.no_tlast) begin
            owed_after_missing = transfers.size();
            note($sformatf("transfer 0x%010h ended without chn_tlast, %0d more owed", {head.start, head.count},
                           owed_after_missing));
          end
        end
      end
    end

    // NEXT BEAT
    if (!chn_tvalid || s_tready) begin
      if (transfers.size() > 0 && longint'(cycle) >= transfers[0].first_cycle && !percent_roll(gap_percent)) begin
        chn_tdata <= beat_data(int'(transfers[0].start) + beat);
        chn_tlast <= (beat == transfers[0].beats - 1) && !transfers[0].no_tlast;
        chn_tvalid <= 1'b1;
      end else if (chn_tvalid) begin
        chn_tdata <= random_bits();
        chn_tlast <= 1'($urandom_range(1));
        chn_tvalid <= 1'b0;
      end
    end
    chn_idle <= (transfers.size() == 0);
    dsc_ready <= active && percent_roll(ready_percent);
  end

endmodule
