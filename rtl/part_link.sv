// Top-level registers beside one partition's pins, one stage each way.
module part_link
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // TO THE PARTITION
  output logic                part_rst_n,
  input  logic                bist_run,
  output logic                part_bist_run,
  input  logic                qwr_valid,
  input  logic [5:0]          qwr_addr,
  input  logic [255:0]        qwr_data,
  output logic                part_qwr_valid,
  output logic [5:0]          part_qwr_addr,
  output logic [255:0]        part_qwr_data,
  input  logic                ctl_load,
  input  logic [1:0]          ctl_slot,
  output logic                part_ctl_load,
  output logic [1:0]          part_ctl_slot,
  input  logic [DIST_W-1:0]   kth_a,
  input  logic [DIST_W-1:0]   kth_b,
  output logic [DIST_W-1:0]   part_kth_a,
  output logic [DIST_W-1:0]   part_kth_b,
  input  logic                cand_a_credit,
  input  logic                cand_b_credit,
  output logic                part_cand_a_credit,
  output logic                part_cand_b_credit,

  // FROM THE PARTITION
  input  logic                part_qwr_done,
  output logic                qwr_done,
  input  logic                part_ctl_loaded,
  input  logic                part_ctl_stall,
  input  logic                part_ctl_empty,
  input  logic                part_rep_valid,
  input  logic                part_rep_cent,
  input  logic [PCOUNT_W-1:0] part_rep_scanned,
  input  logic [PCOUNT_W-1:0] part_rep_pass_a,
  input  logic [PCOUNT_W-1:0] part_rep_pass_b,
  output logic                ctl_loaded,
  output logic                ctl_stall,
  output logic                ctl_empty,
  output logic                rep_valid,
  output logic                rep_cent,
  output logic [PCOUNT_W-1:0] rep_scanned,
  output logic [PCOUNT_W-1:0] rep_pass_a,
  output logic [PCOUNT_W-1:0] rep_pass_b,
  input  logic                part_cand_a_valid,
  input  logic [CAND_W-1:0]   part_cand_a_data,
  input  logic                part_cand_b_valid,
  input  logic [CAND_W-1:0]   part_cand_b_data,
  output logic                cand_a_valid,
  output logic [CAND_W-1:0]   cand_a_data,
  output logic                cand_b_valid,
  output logic [CAND_W-1:0]   cand_b_data,
  input  logic                part_cent_valid,
  input  logic [LIST_W-1:0]   part_cent_list,
  input  logic [DIST_W-1:0]   part_cent_dist_a,
  input  logic [DIST_W-1:0]   part_cent_dist_b,
  output logic                cent_valid,
  output logic [LIST_W-1:0]   cent_list,
  output logic [DIST_W-1:0]   cent_dist_a,
  output logic [DIST_W-1:0]   cent_dist_b,
  input  logic [PART_STATUS_W-1:0] part_bist_status,
  output logic [PART_STATUS_W-1:0] bist_status
);

  // PARTITION RESET
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // TO THE PARTITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_bist_run <= 1'b0;
      part_qwr_valid <= 1'b0;
      part_ctl_load <= 1'b0;
      part_cand_a_credit <= 1'b0;
      part_cand_b_credit <= 1'b0;
    end else begin
      part_bist_run <= bist_run;
      part_qwr_valid <= qwr_valid;
      part_ctl_load <= ctl_load;
      part_cand_a_credit <= cand_a_credit;
      part_cand_b_credit <= cand_b_credit;
    end
  end

  // Data takes no reset. The k-th distances follow the heaps through the reset.
  always_ff @(posedge clk) begin
    part_qwr_addr <= qwr_addr;
    part_qwr_data <= qwr_data;
    part_ctl_slot <= ctl_slot;
    part_kth_a <= kth_a;
    part_kth_b <= kth_b;
  end

  // FROM THE PARTITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qwr_done <= 1'b0;
      ctl_loaded <= 1'b0;
      ctl_stall <= 1'b0;
      ctl_empty <= 1'b1;
      rep_valid <= 1'b0;
      cand_a_valid <= 1'b0;
      cand_b_valid <= 1'b0;
      cent_valid <= 1'b0;
      bist_status <= '0;
    end else begin
      qwr_done <= part_qwr_done;
      ctl_loaded <= part_ctl_loaded;
      ctl_stall <= part_ctl_stall;
      ctl_empty <= part_ctl_empty;
      rep_valid <= part_rep_valid;
      cand_a_valid <= part_cand_a_valid;
      cand_b_valid <= part_cand_b_valid;
      cent_valid <= part_cent_valid;
      bist_status <= part_bist_status;
    end
  end

  always_ff @(posedge clk) begin
    rep_cent <= part_rep_cent;
    rep_scanned <= part_rep_scanned;
    rep_pass_a <= part_rep_pass_a;
    rep_pass_b <= part_rep_pass_b;
    cand_a_data <= part_cand_a_data;
    cand_b_data <= part_cand_b_data;
    cent_list <= part_cent_list;
    cent_dist_a <= part_cent_dist_a;
    cent_dist_b <= part_cent_dist_b;
  end

endmodule
