// Sizes and field layouts shared by the engine and its partitions.
package ivf_pkg;

  // SIZING
  localparam int TERMS = 8;                 // attribute terms per query, 2 to 8
  localparam int DIMS = 128;
  localparam int LANES = 16;                // lanes per query in one partition
  localparam int BEATS = 9;                 // header and eight vector beats
  localparam int SLOTS = 4;
  localparam int JOB_BEATS = 9 + TERMS;     // NoC beats per job
  localparam int TERM_ROWS = TERMS;         // query-store rows of terms per slot

  // WIDTHS
  localparam int DIST_W = 23;
  localparam int ID_W = 32;
  localparam int CAND_W = ID_W + DIST_W;    // {id, distance}
  localparam int LIST_W = 11;
  localparam int START_W = 26;
  localparam int COUNT_W = 13;
  localparam int DSC_W = START_W + COUNT_W; // {start, count}
  localparam int K_W = 9;
  localparam int NPROBE_W = 8;
  localparam int PCOUNT_W = 12;             // per-partition count in one transfer
  localparam int PART_STATUS_W = 2 * 13;    // two macros of {done, fail, addr[10:0]}

  localparam logic [DIST_W-1:0] DIST_NONE = '1;

  // TERM KINDS
  localparam logic [1:0] TERM_OFF = 2'd0;
  localparam logic [1:0] TERM_RANGE = 2'd1;
  localparam logic [1:0] TERM_MASKED = 2'd2;

endpackage
