// Scanned and passing entry counts of each transfer, reported at its end.
module part_counts
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // P6 DECISION
  input  logic                entry_done,
  input  logic                entry_scanned,
  input  logic                entry_pass_a,
  input  logic                entry_pass_b,
  input  logic                entry_last,
  input  logic                entry_cent,
  input  logic                push_busy,    // a candidate still waits for its ring

  // REPORT
  output logic                ctl_rep_valid,
  output logic                ctl_rep_cent,
  output logic [PCOUNT_W-1:0] ctl_rep_scanned,
  output logic [PCOUNT_W-1:0] ctl_rep_pass_a,
  output logic [PCOUNT_W-1:0] ctl_rep_pass_b
);

  // RUNNING COUNTS
  logic [PCOUNT_W-1:0] scanned;
  logic [PCOUNT_W-1:0] passed_a;
  logic [PCOUNT_W-1:0] passed_b;
  logic [PCOUNT_W-1:0] scanned_next;
  logic [PCOUNT_W-1:0] passed_a_next;
  logic [PCOUNT_W-1:0] passed_b_next;

  assign scanned_next = scanned + PCOUNT_W'(entry_scanned);
  assign passed_a_next = passed_a + PCOUNT_W'(entry_pass_a);
  assign passed_b_next = passed_b + PCOUNT_W'(entry_pass_b);

  // The last entry closes the transfer: its totals move to the report and the
  // counts restart, so the next transfer's entries never reach this report.
  logic report_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanned <= '0;
      passed_a <= '0;
      passed_b <= '0;
      report_pending <= 1'b0;
      ctl_rep_valid <= 1'b0;
    end else begin
      if (entry_done && entry_last) begin
        scanned <= '0;
        passed_a <= '0;
        passed_b <= '0;
      end else if (entry_done) begin
        scanned <= scanned_next;
        passed_a <= passed_a_next;
        passed_b <= passed_b_next;
      end

      // SEND AFTER THE LAST PUSH
      // The report leaves one cycle after the transfer's last candidate has been
      // written, when ctl_empty already counts it.
      report_pending <= (entry_done & entry_last) | (report_pending & push_busy);
      ctl_rep_valid <= report_pending & ~push_busy;
    end
  end

  // REPORT FIELDS
  always_ff @(posedge clk) begin
    if (entry_done && entry_last) begin
      ctl_rep_cent <= entry_cent;
      ctl_rep_scanned <= scanned_next;
      ctl_rep_pass_a <= passed_a_next;
      ctl_rep_pass_b <= passed_b_next;
    end
  end

endmodule
