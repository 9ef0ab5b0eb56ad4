// NoC job parser, slot allocation and query-row broadcast.
module qry_ingress
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [255:0]        qry_tdata,
  input  logic                qry_tvalid,
  input  logic                qry_tlast,
  output logic                qry_tready,

  // row writes to the four query stores
  output logic                qwr_valid,
  output logic [5:0]          qwr_addr,
  output logic [255:0]        qwr_data,
  input  logic [3:0]          qwr_done,

  // parsed jobs, in arrival order, once all their rows are written
  output logic                job_valid,
  input  logic                job_ready,
  output logic [1:0]          job_slot,
  output logic [31:0]         job_tag,
  output logic [K_W-1:0]      job_k_a,
  output logic [NPROBE_W-1:0] job_nprobe_a,
  output logic [K_W-1:0]      job_k_b,
  output logic [NPROBE_W-1:0] job_nprobe_b,

  input  logic                slot_free,      // pulse: the oldest running job has left the list phase
  output logic [2:0]          jobs_held,
  output logic                ev_job_length   // pulse
);

  localparam int BEAT_W = $clog2(JOB_BEATS);

  // INPUT REGISTER
  logic                       accept;
  logic                       in_valid;       // beat_data holds a beat taken in the last cycle
  logic                       in_last;

  // BEAT PARSER
  logic [BEAT_W-1:0]          job_beat;
  logic                       discarding;     // dropping beats through the next qry_tlast
  logic                       take;
  logic                       header_beat;
  logic                       final_beat;
  logic                       early;
  logic                       missing;
  logic                       complete;
  logic                       row_beat;
  logic [BEAT_W-1:0]          job_beat_next;
  logic                       discarding_next;

  // SLOTS
  logic [1:0]                 load_slot;      // slot of the job being parsed
  logic [1:0]                 offer_slot;     // oldest job not yet taken
  logic [2:0]                 held;
  logic [2:0]                 held_next;
  logic [3:0]                 loaded;         // rows written, job not yet taken
  logic [3:0][31:0]           slot_tag;
  logic [3:0][K_W-1:0]        slot_k_a;
  logic [3:0][NPROBE_W-1:0]   slot_nprobe_a;
  logic [3:0][K_W-1:0]        slot_k_b;
  logic [3:0][NPROBE_W-1:0]   slot_nprobe_b;

  // ROW WRITES
  logic [255:0]               beat_data;
  logic                       taken_header;
  logic                       row_due;        // beat_data is a row not yet issued
  logic                       row_next;
  logic [5:0]                 row_addr;
  logic                       row_final;      // beat_data is the last beat of its job
  logic                       writing;        // a write is out, waiting for qwr_done
  logic                       write_final;
  logic [3:0]                 done_seen;
  logic                       issue;
  logic                       written;

  // INPUT REGISTER
  // The ports feed only registers, and a beat is parsed in the cycle after it
  // is taken, because the top's clock reaches the port registers at different
  // times at the slow and fast corners and the port budget leaves no room for
  // the parser's logic as well.
  assign accept = qry_tvalid && qry_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (qry_tready) begin
      beat_data <= qry_tdata;
      in_last <= qry_tlast;
    end
  end

  // BEAT DECODE
  assign take = in_valid;
  assign header_beat = job_beat == '0;
  assign final_beat = job_beat == BEAT_W'(JOB_BEATS - 1);
  assign early = take && !discarding && in_last && !final_beat;
  assign missing = take && !discarding && !in_last && final_beat;
  assign complete = take && !discarding && in_last && final_beat;
  assign row_beat = take && !discarding && !early && !missing && !header_beat;

  always_comb begin
    job_beat_next = job_beat;
    discarding_next = discarding;
    if (take) begin
      if (discarding) begin
        discarding_next = !in_last;
      end else if (early || missing || complete) begin
        job_beat_next = '0;
        discarding_next = missing;
      end else begin
        job_beat_next = job_beat + BEAT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_beat <= '0;
      discarding <= 1'b0;
      ev_job_length <= 1'b0;
    end else begin
      job_beat <= job_beat_next;
      discarding <= discarding_next;
      ev_job_length <= early || missing;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_header <= 1'b0;
    end else begin
      taken_header <= take && !discarding && header_beat;
    end
  end

  // JOB HEADERS
  always_ff @(posedge clk) begin
    if (taken_header) begin
      slot_k_a[load_slot] <= beat_data[8:0];
      slot_nprobe_a[load_slot] <= beat_data[23:16];
      slot_k_b[load_slot] <= beat_data[40:32];
      slot_nprobe_b[load_slot] <= beat_data[55:48];
      slot_tag[load_slot] <= beat_data[95:64];
    end
  end

  // SLOT ALLOCATION
  // A discarded job leaves load_slot where it was, so its slot is taken by the next job.
  assign held_next = held + 3'(complete) - 3'(slot_free);

  // The offer is a register of its own, worked out from the next state,
  // because it crosses the die to the controller and enables every field
  // that the controller takes.
  logic [1:0]                 offer_slot_d;
  logic [SLOTS-1:0]           loaded_d;
  logic                       offer_valid;

  always_comb begin
    offer_slot_d = offer_slot + 2'(job_valid && job_ready);
    for (int s = 0; s < SLOTS; s++) begin
      loaded_d[s] = loaded[s];
      if (written && write_final && qwr_addr[5:4] == 2'(s)) begin
        loaded_d[s] = 1'b1;
      end else if (job_valid && job_ready && offer_slot == 2'(s)) begin
        loaded_d[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot <= '0;
      offer_slot <= '0;
      held <= '0;
      loaded <= '0;
      offer_valid <= 1'b0;
    end else begin
      if (complete) begin
        load_slot <= load_slot + 2'd1;
      end
      offer_slot <= offer_slot_d;
      held <= held_next;
      loaded <= loaded_d;
      offer_valid <= loaded_d[offer_slot_d];
    end
  end

  assign jobs_held = held;
  assign job_valid = offer_valid;
  assign job_slot = offer_slot;
  assign job_tag = slot_tag[offer_slot];
  assign job_k_a = slot_k_a[offer_slot];
  assign job_nprobe_a = slot_nprobe_a[offer_slot];
  assign job_k_b = slot_k_b[offer_slot];
  assign job_nprobe_b = slot_nprobe_b[offer_slot];

  // ROW SEQUENCE
  // Beat n of a job, header excepted, is row n-1 of its slot.
  assign row_next = row_beat || (row_due && !issue);

  always_ff @(posedge clk) begin
    if (row_beat) begin
      row_addr <= {load_slot, 4'(job_beat - BEAT_W'(1))};
      row_final <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_due <= 1'b0;
    end else begin
      row_due <= row_next;
    end
  end

  // ROW WRITES
  // qwr_data is driven straight from beat_data, with no copy. qry_tready stays low
  // from the take until the cycle after issue, so beat_data still holds the row
  // in its qwr_valid cycle, when the partition links sample it.
  assign issue = row_due && !writing;
  assign written = writing && &(done_seen | qwr_done);
  assign qwr_data = beat_data;

  always_ff @(posedge clk) begin
    if (issue) begin
      qwr_addr <= row_addr;
      write_final <= row_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qwr_valid <= 1'b0;
      writing <= 1'b0;
      done_seen <= '0;
    end else begin
      qwr_valid <= issue;
      if (issue) begin
        done_seen <= '0;
        writing <= 1'b1;
      end else begin
        done_seen <= done_seen | qwr_done;
        if (written) begin
          writing <= 1'b0;
        end
      end
    end
  end

  // STREAM READY
  // A beat is taken only when beat_data is free, and a header only when a slot
  // is. Ready drops for the cycle in which a taken beat is parsed.
  logic                       ready_next;

  assign ready_next = !accept && !row_next && !(job_beat_next == '0 && !discarding_next && held_next == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qry_tready <= 1'b0;
    end else begin
      qry_tready <= ready_next;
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

  // beat_data is never loaded over a beat that is still to be parsed or written
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(qry_tready && (in_valid || row_due)));
    end
  end

endmodule
