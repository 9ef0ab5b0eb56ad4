// Candidate rings of both queries in one single-port SRAM, sent to the heaps under credits.
module cand_rings
  import ivf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // P6 DECISION, CANDIDATE HELD BY THE FILTER
  input  logic                push_a,
  input  logic                push_b,
  input  logic [ID_W-1:0]     push_id,
  input  logic [DIST_W-1:0]   dist_a,
  input  logic [DIST_W-1:0]   dist_b,
  output logic                push_busy,

  // CANDIDATES
  output logic                cand_a_valid,
  output logic [CAND_W-1:0]   cand_a_data,
  input  logic                cand_a_credit,
  output logic                cand_b_valid,
  output logic [CAND_W-1:0]   cand_b_data,
  input  logic                cand_b_credit,
  output logic                ctl_empty,
  output logic                ctl_stall,

  // SRAM, ADDRESS BIT 7 SELECTS THE QUERY
  output logic                ram_ce,
  output logic                ram_we,
  output logic [7:0]          ram_addr,
  output logic [63:0]         ram_wdata,
  input  logic [CAND_W-1:0]   ram_rdata
);

  // STALL LEVEL
  // ctl_stall rises one cycle after the write that fills a ring to 112, and the
  // top lowers chn_tready two registers later. Beats accepted until then reach
  // P6 within about 12 more cycles, so at most 3 more entries can push into the
  // ring, against the 16 entries still free.
  localparam logic [7:0] STALL_LEVEL = 8'd112;

  // PUSH REQUESTS
  // An entry pushes at most once per ring and entries are 9 cycles apart, so
  // both pushes are written, query A first, while the filter still holds the
  // candidate and before the next entry reaches P6.
  logic pending_a;
  logic pending_b;
  logic write_a;
  logic write_b;

  assign write_a = pending_a;
  assign write_b = pending_b & ~pending_a;
  assign push_busy = pending_a | pending_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
    end else begin
      pending_a <= push_a;
      pending_b <= push_b | (pending_b & ~write_b);
    end
  end

  // RING POINTERS AND FILL
  // The fill of each ring is kept in a register, so the pop choice starts from
  // a zero test instead of a pointer difference.
  logic [6:0] write_ptr_a;
  logic [6:0] write_ptr_b;
  logic [6:0] read_ptr_a;
  logic [6:0] read_ptr_b;
  logic [7:0] held_a;             // 0 to 128
  logic [7:0] held_b;

  // CREDITS
  logic       credit_a_in;
  logic       credit_b_in;
  logic [1:0] credit_a;
  logic [1:0] credit_b;

  // POP CHOICE
  // Pushes take the SRAM first, then query A. Two credits allow A at most two
  // reads per heap round trip, so B is never starved.
  logic ready_a;
  logic ready_b;
  logic read_a;
  logic read_b;

  assign ready_a = (held_a != 8'd0) & (credit_a != 2'd0);
  assign ready_b = (held_b != 8'd0) & (credit_b != 2'd0);
  assign read_a = ~push_busy & ready_a;
  assign read_b = ~push_busy & ready_b & ~ready_a;

  // SRAM ACCESS
  assign ram_ce = push_busy | read_a | read_b;
  assign ram_we = push_busy;
  assign ram_wdata = {9'd0, push_id, write_a ? dist_a : dist_b};

  always_comb begin
    if (write_a) begin
      ram_addr = {1'b0, write_ptr_a};
    end else if (write_b) begin
      ram_addr = {1'b1, write_ptr_b};
    end else if (read_a) begin
      ram_addr = {1'b0, read_ptr_a};
    end else begin
      ram_addr = {1'b1, read_ptr_b};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_a <= '0;
      write_ptr_b <= '0;
      read_ptr_a <= '0;
      read_ptr_b <= '0;
      held_a <= '0;
      held_b <= '0;
    end else begin
      write_ptr_a <= write_ptr_a + 7'(write_a);
      write_ptr_b <= write_ptr_b + 7'(write_b);
      read_ptr_a <= read_ptr_a + 7'(read_a);
      read_ptr_b <= read_ptr_b + 7'(read_b);
      held_a <= held_a + 8'(write_a) - 8'(read_a);
      held_b <= held_b + 8'(write_b) - 8'(read_b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_a_in <= 1'b0;
      credit_b_in <= 1'b0;
      credit_a <= 2'd2;
      credit_b <= 2'd2;
    end else begin
      credit_a_in <= cand_a_credit;
      credit_b_in <= cand_b_credit;
      credit_a <= credit_a - 2'(read_a) + 2'(credit_a_in);
      credit_b <= credit_b - 2'(read_b) + 2'(credit_b_in);
    end
  end

  // CANDIDATE OUTPUT
  logic return_a;
  logic return_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_a <= 1'b0;
      return_b <= 1'b0;
      cand_a_valid <= 1'b0;
      cand_b_valid <= 1'b0;
    end else begin
      return_a <= read_a;
      return_b <= read_b;
      cand_a_valid <= return_a;
      cand_b_valid <= return_b;
    end
  end

  always_ff @(posedge clk) begin
    if (return_a) begin
      cand_a_data <= ram_rdata;
    end
    if (return_b) begin
      cand_b_data <= ram_rdata;
    end
  end

  // RING STATUS
  // A read issued keeps ctl_empty low until its candidate leaves, so the flag
  // rises in the same cycle as the last cand_*_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_empty <= 1'b1;
      ctl_stall <= 1'b0;
    end else begin
      ctl_empty <= ~ram_ce & (held_a == 8'd0) & (held_b == 8'd0);
      ctl_stall <= (held_a >= STALL_LEVEL) | (held_b >= STALL_LEVEL);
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
      assert (!(write_a && held_a == 8'd128));
      assert (!(write_b && held_b == 8'd128));
      assert (!(credit_a_in && credit_a == 2'd2 && !read_a));
      assert (!(credit_b_in && credit_b == 2'd2 && !read_b));
      assert (!((push_a || push_b) && push_busy));
    end
  end

endmodule
