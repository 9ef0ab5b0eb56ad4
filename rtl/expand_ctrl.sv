// Job sequencing: centroid phase, list expansion rule, descriptor issue and result phase.
module expand_ctrl
  import ivf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // jobs
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [1:0]            job_slot,
  input  logic [31:0]           job_tag,
  input  logic [K_W-1:0]        job_k_a,
  input  logic [NPROBE_W-1:0]   job_nprobe_a,
  input  logic [K_W-1:0]        job_k_b,
  input  logic [NPROBE_W-1:0]   job_nprobe_b,
  output logic                  slot_free,

  // CSR values, static during a job
  input  logic [START_W-1:0]    cent_start,
  input  logic [COUNT_W-1:0]    cent_count,

  // term load in the partitions
  output logic                  ctl_load,
  output logic [1:0]            ctl_slot,
  input  logic [3:0]            ctl_loaded,

  // partition reports, one per partition per transfer
  input  logic [3:0]            rep_valid,
  input  logic [3:0]            rep_cent,
  input  logic [3:0][PCOUNT_W-1:0] rep_scanned,
  input  logic [3:0][PCOUNT_W-1:0] rep_pass_a,
  input  logic [3:0][PCOUNT_W-1:0] rep_pass_b,

  // rankers, index 0 for query A
  output logic [1:0]            rk_start,
  output logic [1:0]            rk_table_done,
  input  logic [1:0]            rk_sorted,
  input  logic [1:0][7:0]       rk_count,
  input  logic [1:0][7:0]       rk_first_free,
  output logic [1:0]            rk_pick_req,
  input  logic [1:0]            rk_pick_ack,
  input  logic [1:0][LIST_W-1:0] rk_pick_list,
  output logic [1:0]            rk_srch_req,
  output logic [LIST_W-1:0]     rk_srch_list,
  input  logic [1:0]            rk_srch_ack,
  input  logic [1:0]            rk_srch_hit,

  // directory
  output logic                  dir_req,
  output logic [LIST_W-1:0]     dir_addr,
  input  logic                  dir_ack,
  input  logic [DSC_W-1:0]      dir_data,

  // descriptors and transfer tracking
  output logic [DSC_W-1:0]      dsc_data,
  output logic                  dsc_valid,
  input  logic                  dsc_ready,
  input  logic                  framed,
  output logic                  xfer_push,
  output logic [COUNT_W-1:0]    xfer_count,
  output logic                  xfer_cent,
  output logic [1:0]            xfer_slot,
  input  logic                  xfer_end,

  // heaps
  output logic                  hp_start,
  output logic [1:0][K_W-1:0]   hp_k,
  input  logic [1:0]            hp_idle,
  input  logic [3:0]            part_empty,     // ctl_empty of each partition

  // results
  output logic                  res_start,
  output logic [31:0]           res_tag,
  output logic [7:0]            res_events,
  input  logic                  res_done,

  // events and status for the CSRs
  input  logic                  ev_tlast,
  input  logic                  ev_job_length,
  output logic                  ev_job_done,
  output logic                  ev_range,
  output logic                  ev_cent_range,
  output logic [3:0]            status
);

  localparam int TOTAL_W = 21;              // entries over every list of a job, at most 256 x 8191
  localparam logic [K_W-1:0] K_MAX = K_W'(256);
  localparam logic [NPROBE_W-1:0] NPROBE_MAX = NPROBE_W'(128);
  localparam logic [COUNT_W-1:0] CENT_MAX = COUNT_W'(2048);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    CENT_ISSUE,
    CENT_WAIT,
    SORT,
    WAIT_RESULT,
    MULTIPLY,
    CHOOSE,
    PICK,
    FETCH,
    ISSUE,
    POST,
    LIST_WAIT,
    ACCOUNT,
    TOTAL,
    DRAIN
  } state_t;

  state_t                     state;
  logic                       result_busy;

  // JOB
  logic [1:0]                 slot;
  logic [31:0]                tag;
  logic [1:0][K_W-1:0]        k;              // clipped, 0 when the table is out of range
  logic [1:0][NPROBE_W-1:0]   nprobe;
  logic                       cent_bad;
  logic                       job_tlast;
  logic                       job_range;
  logic                       job_cent_range;
  logic                       job_length;

  // PARTITION REPORTS, HELD UNTIL SERVED
  logic [3:0]                 held_valid;
  logic [3:0]                 held_cent;
  logic [3:0][PCOUNT_W-1:0]   held_scanned;
  logic [3:0][PCOUNT_W-1:0]   held_pass_a;
  logic [3:0][PCOUNT_W-1:0]   held_pass_b;
  logic [1:0]                 scan;           // partition looked at this cycle
  logic [3:0]                 scan_onehot;
  logic                       serve_valid;    // the report taken last cycle
  logic [1:0]                 serve_index;
  logic                       serve_cent;
  logic                       serve_first;    // the report is for the head list
  logic [PCOUNT_W-1:0]        serve_scanned;
  logic [PCOUNT_W-1:0]        serve_pass_a;
  logic [PCOUNT_W-1:0]        serve_pass_b;
  logic [3:0]                 serve_onehot;
  logic                       serve_head;
  logic                       serve_next;
  logic [3:0]                 loaded_seen;
  logic [3:0]                 cent_seen;

  // LIST REPORTS, HEAD AND NEXT OUTSTANDING LIST
  logic [3:0]                 head_seen;
  logic [COUNT_W-1:0]         head_scanned;
  logic [COUNT_W-1:0]         head_pass_a;
  logic [COUNT_W-1:0]         head_pass_b;
  logic [3:0]                 next_seen;
  logic [COUNT_W-1:0]         next_scanned;
  logic [COUNT_W-1:0]         next_pass_a;
  logic [COUNT_W-1:0]         next_pass_b;
  logic [COUNT_W-1:0]         sum_scanned;
  logic [COUNT_W-1:0]         sum_pass_a;
  logic [COUNT_W-1:0]         sum_pass_b;

  // EXPANSION TOTALS
  logic [TOTAL_W-1:0]         scanned_total;  // S
  logic [TOTAL_W-1:0]         seen_total;     // S + L_out, set before each test
  logic [1:0][TOTAL_W-1:0]    pass_total;     // P_a, P_b
  logic [1:0]                 outstanding;
  logic [1:0][COUNT_W-1:0]    issued_count;   // head first
  logic [COUNT_W:0]           lists_out;      // L_out

  // DECISION
  logic                       turn;           // 0 A, 1 B
  logic                       served;
  logic [LIST_W-1:0]          list;
  logic                       srch_done;
  logic                       dir_done;
  logic                       mul_run;
  logic                       mul_query;
  logic [1:0]                 below;          // P_q x (S + L_out) < k_q x S
  logic [1:0]                 want;
  logic                       chosen;
  logic                       quiet;          // registered, partitions and heaps a cycle ago
  logic                       quiet_seen;

  // MULTIPLIERS
  logic                          mul_start;
  logic                          total_busy;
  logic                          k_busy;
  logic [2*TOTAL_W-1:0]          total_product;
  logic [K_W+TOTAL_W-1:0]        k_product;

  logic take;
  logic clipped;
  logic cent_out_of_range;
  logic dsc_fire;

  assign take = job_valid && job_ready;
  assign dsc_fire = dsc_valid && dsc_ready;

  // RANGE CHECKS
  assign clipped = job_k_a > K_MAX
                || job_k_b > K_MAX
                || job_nprobe_a == '0
                || job_nprobe_b == '0
                || job_nprobe_a > NPROBE_MAX
                || job_nprobe_b > NPROBE_MAX;
  assign cent_out_of_range = cent_count == '0 || cent_count > CENT_MAX;

  // HELD REPORTS
  // Each partition is looked at every fourth cycle. Its transfers are at least one
  // nine-beat group apart, so a held report is served before the next one arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_cent <= '0;
      held_scanned <= '0;
      held_pass_a <= '0;
      held_pass_b <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (rep_valid[i]) begin
          held_valid[i] <= 1'b1;
          held_cent[i] <= rep_cent[i];
          held_scanned[i] <= rep_scanned[i];
          held_pass_a[i] <= rep_pass_a[i];
          held_pass_b[i] <= rep_pass_b[i];
        end else if (scan_onehot[i]) begin
          held_valid[i] <= 1'b0;
        end
      end
    end
  end

  // A scan pointer rather than a priority pick, and a register ahead of the adders, keep
  // the select off the adders' path. The head list changes under a report taken in ACCOUNT.
  assign scan_onehot = held_valid[scan] ? 4'b0001 << scan : 4'b0000;
  assign serve_onehot = serve_valid ? 4'b0001 << serve_index : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
      serve_valid <= 1'b0;
      serve_index <= '0;
      serve_cent <= 1'b0;
      serve_first <= 1'b0;
      serve_scanned <= '0;
      serve_pass_a <= '0;
      serve_pass_b <= '0;
    end else begin
      scan <= scan + 1'b1;
      serve_valid <= held_valid[scan];
      serve_index <= scan;
      serve_cent <= held_cent[scan];
      serve_first <= state == ACCOUNT ? !next_seen[scan] : !head_seen[scan];
      serve_scanned <= held_scanned[scan];
      serve_pass_a <= held_pass_a[scan];
      serve_pass_b <= held_pass_b[scan];
    end
  end

  // LOAD AND CENTROID REPORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_seen <= '0;
      cent_seen <= '0;
    end else if (take) begin
      loaded_seen <= '0;
      cent_seen <= '0;
    end else begin
      loaded_seen <= loaded_seen | ctl_loaded;
      if (serve_cent) begin
        cent_seen <= cent_seen | serve_onehot;
      end
    end
  end

  // LIST REPORTS
  // A partition may report the next list before another has reported the head.
  assign serve_head = serve_valid && !serve_cent && serve_first;
  assign serve_next = serve_valid && !serve_cent && !serve_first;
  assign sum_scanned = (serve_head ? head_scanned : next_scanned) + COUNT_W'(serve_scanned);
  assign sum_pass_a = (serve_head ? head_pass_a : next_pass_a) + COUNT_W'(serve_pass_a);
  assign sum_pass_b = (serve_head ? head_pass_b : next_pass_b) + COUNT_W'(serve_pass_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen <= '0;
      head_scanned <= '0;
      head_pass_a <= '0;
      head_pass_b <= '0;
      next_seen <= '0;
      next_scanned <= '0;
      next_pass_a <= '0;
      next_pass_b <= '0;
    end else if (state == ACCOUNT) begin
      head_seen <= next_seen | (serve_next ? serve_onehot : 4'b0000);
      head_scanned <= serve_next ? sum_scanned : next_scanned;
      head_pass_a <= serve_next ? sum_pass_a : next_pass_a;
      head_pass_b <= serve_next ? sum_pass_b : next_pass_b;
      next_seen <= '0;
      next_scanned <= '0;
      next_pass_a <= '0;
      next_pass_b <= '0;
    end else if (serve_head) begin
      head_seen <= head_seen | serve_onehot;
      head_scanned <= sum_scanned;
      head_pass_a <= sum_pass_a;
      head_pass_b <= sum_pass_b;
    end else if (serve_next) begin
      next_seen <= next_seen | serve_onehot;
      next_scanned <= sum_scanned;
      next_pass_a <= sum_pass_a;
      next_pass_b <= sum_pass_b;
    end
  end

  // EXPANSION TEST
  assign mul_start = state == MULTIPLY && !mul_run;

  seq_multiply #(
    .A_W(TOTAL_W),
    .B_W(TOTAL_W)
  ) u_mul_total (
    .clk(clk),
    .rst_n(rst_n),
    .start(mul_start),
    .multiplicand(seen_total),
    .multiplier(pass_total[mul_query]),
    .busy(total_busy),
    .product(total_product)
  );

  seq_multiply #(
    .A_W(K_W),
    .B_W(TOTAL_W)
  ) u_mul_k (
    .clk(clk),
    .rst_n(rst_n),
    .start(mul_start),
    .multiplicand(k[mul_query]),
    .multiplier(scanned_total),
    .busy(k_busy),
    .product(k_product)
  );

  for (genvar q = 0; q < 2; q++) begin : g_want
    assign want[q] = !cent_bad
                  && rk_first_free[q] < rk_count[q]
                  && (rk_first_free[q] < nprobe[q] || scanned_total == '0 || below[q]);
  end

  assign chosen = turn ? want[1] : !want[0];

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      result_busy <= 1'b0;
      slot <= '0;
      tag <= '0;
      k <= '0;
      nprobe <= '0;
      cent_bad <= 1'b0;
      dsc_data <= '0;
      dsc_valid <= 1'b0;
      xfer_push <= 1'b0;
      scanned_total <= '0;
      seen_total <= '0;
      pass_total <= '0;
      outstanding <= '0;
      issued_count <= '0;
      lists_out <= '0;
      turn <= 1'b0;
      served <= 1'b0;
      list <= '0;
      srch_done <= 1'b0;
      dir_done <= 1'b0;
      mul_run <= 1'b0;
      mul_query <= 1'b0;
      below <= '0;
      quiet <= 1'b0;
      quiet_seen <= 1'b0;
      ctl_load <= 1'b0;
      rk_start <= '0;
      rk_table_done <= '0;
      rk_pick_req <= '0;
      rk_srch_req <= '0;
      dir_req <= 1'b0;
      hp_start <= 1'b0;
      slot_free <= 1'b0;
      res_start <= 1'b0;
      res_tag <= '0;
      res_events <= '0;
      ev_job_done <= 1'b0;
      ev_range <= 1'b0;
      ev_cent_range <= 1'b0;
    end else begin
      ctl_load <= 1'b0;
      rk_start <= '0;
      rk_table_done <= '0;
      rk_pick_req <= '0;
      rk_srch_req <= '0;
      dir_req <= 1'b0;
      hp_start <= 1'b0;
      slot_free <= 1'b0;
      res_start <= 1'b0;
      ev_job_done <= 1'b0;
      ev_range <= 1'b0;
      ev_cent_range <= 1'b0;
      xfer_push <= 1'b0;
      quiet <= state == DRAIN && &part_empty && &hp_idle;
      quiet_seen <= state == DRAIN && quiet;

      // descriptor handshake, shared by the centroid table and the lists
      // The sequencer leaves the issue states on xfer_push, the registered
      // handshake, so that dsc_ready reaches only these two registers.
      if ((state == CENT_ISSUE || state == ISSUE) && !dsc_valid && !xfer_push && framed) begin
        dsc_valid <= 1'b1;
      end
      if (dsc_fire) begin
        dsc_valid <= 1'b0;
        xfer_push <= 1'b1;
      end

      if (res_done) begin
        result_busy <= 1'b0;
        ev_job_done <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            slot <= job_slot;
            tag <= job_tag;
            k[0] <= cent_out_of_range ? '0 : job_k_a > K_MAX ? K_MAX : job_k_a;
            k[1] <= cent_out_of_range ? '0 : job_k_b > K_MAX ? K_MAX : job_k_b;
            nprobe[0] <= job_nprobe_a == '0 ? NPROBE_W'(1) : job_nprobe_a > NPROBE_MAX ? NPROBE_MAX : job_nprobe_a;
            nprobe[1] <= job_nprobe_b == '0 ? NPROBE_W'(1) : job_nprobe_b > NPROBE_MAX ? NPROBE_MAX : job_nprobe_b;
            cent_bad <= cent_out_of_range;
            dsc_data <= {cent_start, cent_count};
            ev_range <= clipped;
            ev_cent_range <= cent_out_of_range;
            ctl_load <= 1'b1;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (&loaded_seen) begin
            if (cent_bad) begin
              state <= WAIT_RESULT;
            end else begin
              rk_start <= 2'b11;
              state <= CENT_ISSUE;
            end
          end
        end

        CENT_ISSUE: begin
          if (xfer_push) begin
            state <= CENT_WAIT;
          end
        end

        CENT_WAIT: begin
          if (&cent_seen) begin
            rk_table_done <= 2'b11;
            state <= SORT;
          end
        end

        SORT: begin
          if (&rk_sorted) begin
            state <= WAIT_RESULT;
          end
        end

        // The heaps still drain the previous job until its results have left.
        WAIT_RESULT: begin
          if (!result_busy) begin
            scanned_total <= '0;
            pass_total <= '0;
            lists_out <= '0;
            turn <= 1'b0;
            hp_start <= 1'b1;
            state <= TOTAL;
          end
        end

        // A, then B
        MULTIPLY: begin
          if (!mul_run) begin
            mul_run <= 1'b1;
          end else if (!total_busy && !k_busy) begin
            below[mul_query] <= total_product < (2*TOTAL_W)'(k_product);
            mul_run <= 1'b0;
            mul_query <= !mul_query;
            if (mul_query) begin
              state <= CHOOSE;
            end
          end
        end

        CHOOSE: begin
          if (|want) begin
            served <= chosen;
            rk_pick_req[chosen] <= 1'b1;
            state <= PICK;
          end else if (outstanding == '0) begin
            state <= DRAIN;
          end else begin
            state <= LIST_WAIT;
          end
        end

        // The other ranking is searched for the list, so a list is fetched once per job.
        PICK: begin
          if (rk_pick_ack[served]) begin
            list <= rk_pick_list[served];
            rk_srch_req[!served] <= 1'b1;
            dir_req <= 1'b1;
            srch_done <= 1'b0;
            dir_done <= 1'b0;
            state <= FETCH;
          end
        end

        // An empty list is consumed but not issued, and the decision is taken again on the same totals.
        FETCH: begin
          if (rk_srch_ack[!served]) begin
            srch_done <= 1'b1;
          end
          if (dir_ack) begin
            dir_done <= 1'b1;
            dsc_data <= dir_data;
          end
          if (srch_done && dir_done) begin
            if (dsc_data[COUNT_W-1:0] == '0) begin
              state <= CHOOSE;
            end else begin
              state <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (xfer_push) begin
            state <= POST;
          end
        end

        POST: begin
          issued_count[outstanding[0]] <= dsc_data[COUNT_W-1:0];
          lists_out <= {1'b0, outstanding[0] ? issued_count[0] : '0} + {1'b0, dsc_data[COUNT_W-1:0]};
          outstanding <= outstanding + 1'b1;
          turn <= !served;
          if (outstanding == '0) begin
            state <= TOTAL;
          end else begin
            state <= LIST_WAIT;
          end
        end

        LIST_WAIT: begin
          if (&head_seen) begin
            state <= ACCOUNT;
          end
        end

        ACCOUNT: begin
          scanned_total <= scanned_total + TOTAL_W'(head_scanned);
          pass_total[0] <= pass_total[0] + TOTAL_W'(head_pass_a);
          pass_total[1] <= pass_total[1] + TOTAL_W'(head_pass_b);
          issued_count[0] <= issued_count[1];
          issued_count[1] <= '0;
          lists_out <= {1'b0, issued_count[1]};
          outstanding <= outstanding - 1'b1;
          state <= TOTAL;
        end

        // S + L_out from fixed operands, ahead of the test
        TOTAL: begin
          seen_total <= scanned_total + TOTAL_W'(lists_out);
          state <= MULTIPLY;
        end

        // Candidates of the last group may still sit in registers ahead of the heaps.
        // The heaps' idle is combinational, so it is registered with part_empty and
        // the end is taken once both have held on 2 consecutive DRAIN cycles. The
        // result phase therefore starts a cycle later than a test on the flags direct.
        DRAIN: begin
          if (quiet && quiet_seen) begin
            slot_free <= 1'b1;
            res_start <= 1'b1;
            res_tag <= tag;
            res_events <= {3'b000, job_length || ev_job_length, job_cent_range, job_range, job_tlast || ev_tlast, 1'b0};
            result_busy <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // JOB EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_tlast <= 1'b0;
      job_range <= 1'b0;
      job_cent_range <= 1'b0;
      job_length <= 1'b0;
    end else if (take) begin
      job_tlast <= ev_tlast;
      job_range <= clipped;
      job_cent_range <= cent_out_of_range;
      job_length <= ev_job_length;
    end else if (state != IDLE) begin
      job_tlast <= job_tlast || ev_tlast;
      job_length <= job_length || ev_job_length;
    end
  end

  // OUTPUTS
  assign job_ready = state == IDLE;
  assign ctl_slot = slot;
  assign rk_srch_list = list;
  assign dir_addr = list;
  assign xfer_count = dsc_data[COUNT_W-1:0];
  assign xfer_cent = state == CENT_ISSUE;
  assign xfer_slot = slot;
  assign hp_k = k;

  assign status[0] = state != IDLE || result_busy;
  assign status[1] = state == LOAD
                  || state == CENT_ISSUE
                  || state == CENT_WAIT
                  || state == SORT
                  || state == WAIT_RESULT;
  assign status[2] = state == MULTIPLY
                  || state == CHOOSE
                  || state == PICK
                  || state == FETCH
                  || state == ISSUE
                  || state == POST
                  || state == LIST_WAIT
                  || state == ACCOUNT
                  || state == TOTAL
                  || state == DRAIN;
  assign status[3] = result_busy;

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
      assert (!(xfer_end && state != CENT_WAIT && outstanding == '0));
      assert ((rep_valid & held_valid & ~scan_onehot) == '0);
      assert (!(serve_next && next_seen[serve_index]));
      assert (!(|rk_pick_ack && state != PICK));
      assert (!((|rk_srch_ack || dir_ack) && state != FETCH));
    end
  end

  // A hit needs no action here, because the searched ranker marks its own entry.
  logic unused_hit;
  assign unused_hit = |rk_srch_hit;

endmodule
