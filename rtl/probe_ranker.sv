// Keeps a query's nearest 128 centroids and hands them out nearest first.
module probe_ranker
  import ivf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,          // pulse: a new centroid phase
  input  logic [3:0]             cent_valid,
  input  logic [3:0][LIST_W-1:0] cent_list,
  input  logic [3:0][DIST_W-1:0] cent_dist,
  output logic                   cent_stall,     // input buffers nearly full
  input  logic                   table_done,     // pulse: every centroid has been delivered
  output logic                   sorted,         // level: ranking complete, until the next start
  output logic [7:0]             count,          // entries ranked, 0 to 128
  output logic [7:0]             first_free,     // rank of the nearest unconsumed entry, count if none

  // take the nearest unconsumed entry and mark it consumed
  input  logic                   pick_req,
  output logic                   pick_ack,       // pulse
  output logic [LIST_W-1:0]      pick_list,

  // mark a list consumed if it is in this ranking
  input  logic                   srch_req,
  input  logic [LIST_W-1:0]      srch_list,
  output logic                   srch_ack,       // pulse
  output logic                   srch_hit,

  input  logic                   bist_run,
  output logic [12:0]            bist_status
);

  // Node 0 is the root register and node n (1 to 127) is SRAM row n, with
  // children 2n+1 and 2n+2, so row 0 is never used. After the sort node r
  // holds rank r.

  localparam int ENTRY_W = LIST_W + DIST_W;     // {list, distance}
  localparam int DEPTH = 128;
  localparam int NODE_W = 8;
  localparam int ROW_A = 7;
  localparam int FIFO_D = 4;

  // The top can still deliver 20 cycles of centroids after it sees
  // cent_stall, one in 9 cycles a port. A port raises cent_stall at 2
  // entries, after which it gets at most 2 more and every other port, still
  // below 2, at most 3, so 4 entries hold them all.
  localparam logic [2:0] STALL_AT = 3'd2;

  typedef logic [ENTRY_W-1:0] entry_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_INSERT,
    OP_BUILD,
    OP_SORT,
    OP_PICK,
    OP_SEARCH
  } op_t;

  typedef enum logic [2:0] {
    ST_LEFT,
    ST_RIGHT,
    ST_COMPARE,
    ST_MOVE,
    ST_PLACE,
    ST_LOAD,
    ST_TAKE
  } state_t;

  // INPUT BUFFERS
  logic [FIFO_D-1:0][ENTRY_W-1:0] fifo_data [4];
  logic [3:0][1:0]         fifo_write;
  logic [3:0][1:0]         fifo_read;
  logic [3:0][2:0]         fifo_count;
  logic [3:0][ENTRY_W-1:0] fifo_head;
  logic [3:0]              fifo_high;
  logic [3:0]              grant;
  logic [1:0]              grant_part;
  logic [1:0]              rr;
  logic                    x_valid;          // centroid under decision
  entry_t                  x_data;
  logic                    y_valid;          // the next one
  entry_t                  y_data;
  logic                    x_take;
  logic                    x_load;
  logic                    stall_q;

  // The pop is chosen a cycle ahead, from the next cycle's buffer counts and
  // rotation, so that the wide select after it starts at a register.
  function automatic logic [3:0] first_request(input logic [1:0] start_part, input logic [3:0] requests);
    first_request = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (requests[start_part + 2'(offset)]) begin
        first_request = 4'(1) << (start_part + 2'(offset));
      end
    end
  endfunction

  logic [3:0][2:0]         fifo_count_d;
  logic [3:0]              request_d;
  logic [1:0]              rr_d;
  logic [3:0]              pop_sel;          // buffer that a pop takes
  logic [3:0]              pop_sel_d;

  always_comb begin
    grant_part = '0;
    for (int part = 0; part < 4; part++) begin
      if (pop_sel[part]) begin
        grant_part = 2'(part);
      end
    end
  end

  // A pop needs only a free second register, so the decision on x_data
  // never reaches the arbiter or the buffers.
  assign grant = y_valid ? 4'b0 : pop_sel;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      fifo_count_d[part] = fifo_count[part] + {2'b0, cent_valid[part]} - {2'b0, grant[part]};
      request_d[part] = fifo_count_d[part] != 3'd0;
    end
    rr_d = |grant ? grant_part + 2'd1 : rr;
    pop_sel_d = first_request(rr_d, request_d);
  end

  // The stall ignores this cycle's pop, which only raises it earlier.
  // Reads are one-hot AND-OR selects, which take far fewer cells than mux
  // trees of this width.
  entry_t                  pop_data;

  always_comb begin
    pop_data = '0;
    for (int part = 0; part < 4; part++) begin
      fifo_head[part] = '0;
      for (int entry = 0; entry < FIFO_D; entry++) begin
        fifo_head[part] = fifo_head[part] | ({ENTRY_W{fifo_read[part] == 2'(entry)}} & fifo_data[part][entry]);
      end
      pop_data = pop_data | ({ENTRY_W{grant[part]}} & fifo_head[part]);
      fifo_high[part] = fifo_count[part] + {2'b0, cent_valid[part]} >= STALL_AT;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (cent_valid[part]) begin
        fifo_data[part][fifo_write[part]] <= {cent_list[part], cent_dist[part]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      rr <= '0;
      pop_sel <= '0;
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      fifo_count <= fifo_count_d;
      for (int part = 0; part < 4; part++) begin
        fifo_write[part] <= fifo_write[part] + {1'b0, cent_valid[part]};
        fifo_read[part] <= fifo_read[part] + {1'b0, grant[part]};
      end
      rr <= rr_d;
      pop_sel <= pop_sel_d;
      if (!x_valid || x_take) begin
        x_valid <= y_valid || |grant;
      end
      y_valid <= (y_valid || |grant) && x_valid && !x_take;
      stall_q <= |fifo_high;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      y_data <= pop_data;
    end
    if (x_load) begin
      x_data <= ({ENTRY_W{y_valid}} & y_data) | pop_data;
    end
  end

  // STATE
  entry_t                  root;
  logic                    full;
  logic [NODE_W-1:0]       count_q;
  logic [NODE_W-1:0]       hsize;
  op_t                     op;
  state_t                  state;
  logic [NODE_W-1:0]       walk;             // node being built, sorted or searched
  logic [ROW_A-1:0]        node;
  entry_t                  sift_x;
  entry_t                  left_q;
  entry_t                  right_q;
  logic                    right_valid;
  logic                    swap_q;
  logic                    pick_q;           // the right child is the larger
  logic                    pend_valid;       // one SRAM write waits for a free cycle
  logic [ROW_A-1:0]        pend_addr;
  entry_t                  pend_data;
  logic                    sort_after_build;
  logic                    table_seen;
  logic                    sorted_q;
  logic [DEPTH-1:0]        consumed;
  logic [NODE_W-1:0]       first_free_q;
  logic                    pick_ack_q;
  logic [LIST_W-1:0]       pick_list_q;
  logic                    srch_ack_q;
  logic                    srch_hit_q;
  logic [LIST_W-1:0]       srch_list_q;
  logic                    probe_valid;      // a searched row is on the SRAM output
  logic [ROW_A-1:0]        probe_rank;
  logic                    match_q;
  logic [ROW_A-1:0]        match_rank;

  // SRAM PORT
  logic                    ram_ce;
  logic                    ram_we;
  logic [ROW_A-1:0]        ram_addr;
  logic [63:0]             ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]             ram_rdata;        // an entry fills the low 34 bits
  /* verilator lint_on UNUSEDSIGNAL */
  entry_t                  ram_entry;
  logic                    read_en;
  logic [ROW_A-1:0]        read_addr;
  logic                    pend_write;

  assign ram_entry = ram_rdata[ENTRY_W-1:0];

  // CANDIDATE DECISION
  // Drops and inserts use a compare with the root that is registered as the
  // candidate arrives and made again in every cycle that it waits. Once the
  // ranking is full the root only falls, so a drop on an older compare is
  // still right. An insert waits for a compare with the present root, and a
  // drop waits a cycle after the last append, which can raise the root.
  logic [3:0]              head_less;
  logic                    pop_less;
  logic                    y_less;
  logic                    x_less;           // appends, against the present root
  logic                    x_less_d;
  logic                    x_less_q;
  logic                    root_we;
  logic                    root_fresh;       // no root write in the last cycle
  logic                    root_rose;        // an append in the last cycle
  logic                    x_drop;
  logic                    x_append;
  logic                    x_insert;

  assign x_load = (!x_valid || x_take) && (y_valid || |grant);

  // Every compare is a module of its own, so that synthesis maps it for its
  // own delay rather than sizing it down beside the ranker's longest cone.
  for (genvar part = 0; part < 4; part++) begin : g_head
    key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_less (
      .a(fifo_head[part]),
      .b(root),
      .less(head_less[part])
    );
  end

  key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_y_root (
    .a(y_data),
    .b(root),
    .less(y_less)
  );

  key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_x_root (
    .a(x_data),
    .b(root),
    .less(x_less)
  );

  assign pop_less = |(grant & head_less);
  assign x_less_d = x_load ? (y_valid ? y_less : pop_less) : x_less;

  assign x_drop = x_valid && full && !x_less_q && !root_rose && (op == OP_IDLE || op == OP_INSERT || op == OP_BUILD);
  assign x_append = x_valid && !full && op == OP_IDLE;
  assign x_insert = x_valid && full && x_less_q && root_fresh && op == OP_IDLE && !pend_valid;
  assign x_take = x_drop || x_append || x_insert;

  always_ff @(posedge clk) begin
    x_less_q <= x_less_d;
    if (!rst_n || start) begin
      root_fresh <= 1'b1;
      root_rose <= 1'b0;
    end else begin
      root_fresh <= !root_we;
      root_rose <= x_append;
    end
  end

  // ENGINE
  op_t                     op_d;
  state_t                  state_d;
  logic [NODE_W-1:0]       walk_d;
  logic [ROW_A-1:0]        node_d;
  entry_t                  sift_x_d;
  entry_t                  left_d;
  entry_t                  right_d;
  logic                    right_valid_d;
  logic                    swap_d;
  logic                    pick_d;
  logic [NODE_W-1:0]       hsize_d;
  logic [NODE_W-1:0]       count_d;
  logic                    full_d;
  entry_t                  root_d;
  logic                    pend_set;
  logic [ROW_A-1:0]        pend_addr_d;
  entry_t                  pend_data_d;
  logic                    sort_after_build_d;
  logic                    sorted_d;
  logic                    step_done;
  logic                    descend;          // look at the children of descend_node
  logic [ROW_A-1:0]        descend_node;
  logic [NODE_W-1:0]       descend_size;
  logic [NODE_W-1:0]       left_child;
  logic                    mark_free;        // the rank in first_free_q is taken
  logic                    mark_match;       // the rank in match_rank is taken
  logic                    pick_ack_d;
  logic [LIST_W-1:0]       pick_list_d;
  logic                    srch_ack_d;
  logic                    srch_hit_d;
  logic                    probe_valid_d;
  logic                    match_d;
  logic                    over_left;
  logic                    over_right;
  logic                    right_larger;
  entry_t                  child;
  logic                    table_ready;

  key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_over_left (
    .a(sift_x),
    .b(left_q),
    .less(over_left)
  );

  key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_over_right (
    .a(sift_x),
    .b(ram_entry),
    .less(over_right)
  );

  key_less #(.WIDTH(ENTRY_W), .DIST_BITS(DIST_W)) u_right_larger (
    .a(left_q),
    .b(ram_entry),
    .less(right_larger)
  );
  assign child = pick_q ? right_q : left_q;
  assign left_child = {descend_node, 1'b1};
  assign table_ready = table_seen && !sorted_q && op == OP_IDLE && !x_valid && !y_valid && fifo_count == '0;

  always_comb begin
    op_d = op;
    state_d = state;
    walk_d = walk;
    node_d = node;
    sift_x_d = sift_x;
    left_d = left_q;
    right_d = right_q;
    right_valid_d = right_valid;
    swap_d = swap_q;
    pick_d = pick_q;
    hsize_d = hsize;
    count_d = count_q;
    full_d = full;
    root_d = root;
    root_we = 1'b0;
    pend_set = 1'b0;
    pend_addr_d = pend_addr;
    pend_data_d = pend_data;
    sort_after_build_d = sort_after_build;
    sorted_d = sorted_q;
    step_done = 1'b0;
    descend = 1'b0;
    descend_node = node;
    descend_size = hsize;
    read_en = 1'b0;
    read_addr = '0;
    mark_free = 1'b0;
    mark_match = 1'b0;
    pick_ack_d = 1'b0;
    pick_list_d = pick_list_q;
    srch_ack_d = 1'b0;
    srch_hit_d = srch_hit_q;
    probe_valid_d = 1'b0;
    match_d = 1'b0;

    case (op)
      OP_INSERT, OP_BUILD, OP_SORT: begin
        case (state)
          ST_LEFT: begin
            descend = 1'b1;
          end

          ST_RIGHT: begin
            left_d = ram_entry;
            right_valid_d = {node, 1'b0} + 8'd2 < hsize;
            read_en = right_valid_d;
            read_addr = ROW_A'({node, 1'b0} + 8'd2);
            state_d = ST_COMPARE;
          end

          // three compares in parallel keep one comparator after the SRAM
          ST_COMPARE: begin
            right_d = ram_entry;
            pick_d = right_valid && right_larger;
            swap_d = pick_d ? over_right : over_left;
            state_d = ST_MOVE;
          end

          ST_MOVE: begin
            if (swap_q) begin
              if (node == 7'd0) begin
                root_d = child;
                root_we = 1'b1;
              end else begin
                pend_set = 1'b1;
                pend_addr_d = node;
                pend_data_d = child;
              end
              node_d = {node[ROW_A-2:0], 1'b1} + {6'b0, pick_q};
              descend = 1'b1;
              descend_node = node_d;
            end else begin
              if (node == 7'd0) begin
                root_d = sift_x;
                root_we = 1'b1;
              end else begin
                pend_set = 1'b1;
                pend_addr_d = node;
                pend_data_d = sift_x;
              end
              step_done = 1'b1;
            end
          end

          ST_PLACE: begin
            if (node == 7'd0) begin
              root_d = sift_x;
              root_we = 1'b1;
            end else begin
              pend_set = 1'b1;
              pend_addr_d = node;
              pend_data_d = sift_x;
            end
            step_done = 1'b1;
          end

          ST_LOAD: begin
            if (!pend_valid) begin
              read_en = 1'b1;
              read_addr = walk[ROW_A-1:0];
              state_d = ST_TAKE;
            end
          end

          // build: the node's own value sifts down; sort: the root goes to
          // the last node and that node's value sifts down from the root
          default: begin
            sift_x_d = ram_entry;
            descend = 1'b1;
            if (op == OP_BUILD) begin
              node_d = walk[ROW_A-1:0];
              descend_node = walk[ROW_A-1:0];
            end else begin
              pend_set = 1'b1;
              pend_addr_d = walk[ROW_A-1:0];
              pend_data_d = root;
              hsize_d = walk;
              node_d = 7'd0;
              descend_node = 7'd0;
              descend_size = walk;
            end
          end
        endcase
      end

      OP_PICK: begin
        if (state == ST_TAKE) begin
          pick_list_d = ram_entry[ENTRY_W-1:DIST_W];
          pick_ack_d = 1'b1;
          mark_free = 1'b1;
          op_d = OP_IDLE;
        end else if (!pend_valid) begin
          if (first_free_q == 8'd0) begin
            pick_list_d = root[ENTRY_W-1:DIST_W];
            pick_ack_d = 1'b1;
            mark_free = 1'b1;
            op_d = OP_IDLE;
          end else begin
            read_en = 1'b1;
            read_addr = first_free_q[ROW_A-1:0];
            state_d = ST_TAKE;
          end
        end
      end

      // rank 0 is the root, ranks from 1 are read one a cycle
      OP_SEARCH: begin
        if (probe_valid) begin
          match_d = ram_entry[ENTRY_W-1:DIST_W] == srch_list_q;
        end
        if (match_q) begin
          mark_match = 1'b1;
          srch_hit_d = 1'b1;
        end
        if (walk < count_q && !pend_valid) begin
          if (walk == 8'd0) begin
            match_d = root[ENTRY_W-1:DIST_W] == srch_list_q;
          end else begin
            read_en = 1'b1;
            read_addr = walk[ROW_A-1:0];
            probe_valid_d = 1'b1;
          end
          walk_d = walk + 8'd1;
        end else if (!probe_valid && !match_q && walk == count_q) begin
          srch_ack_d = 1'b1;
          op_d = OP_IDLE;
        end
      end

      default: begin
      end
    endcase

    // go down to the children of descend_node, or place the value there
    if (descend) begin
      if (left_child < descend_size) begin
        read_en = 1'b1;
        read_addr = left_child[ROW_A-1:0];
        state_d = ST_RIGHT;
      end else begin
        state_d = ST_PLACE;
      end
    end

    if (step_done) begin
      state_d = ST_LOAD;
      if (op == OP_INSERT) begin
        op_d = OP_IDLE;
      end else if (walk == 8'd1) begin
        op_d = OP_IDLE;
        if (op == OP_SORT) begin
          sorted_d = 1'b1;
        end
        if (op == OP_BUILD && sort_after_build) begin
          op_d = OP_SORT;
          walk_d = count_q - 8'd1;
          sort_after_build_d = 1'b0;
        end
      end else begin
        walk_d = walk - 8'd1;
      end
    end

    // appends until 128 are held, the largest kept in the root
    if (x_append) begin
      count_d = count_q + 8'd1;
      hsize_d = hsize + 8'd1;
      if (count_q == 8'd0 || !x_less) begin
        root_d = x_data;
        root_we = 1'b1;
      end
      if (count_q != 8'd0) begin
        pend_set = 1'b1;
        pend_addr_d = count_q[ROW_A-1:0];
        pend_data_d = x_less ? x_data : root;
      end
      if (count_q == 8'(DEPTH - 1)) begin
        full_d = 1'b1;
        op_d = OP_BUILD;
        state_d = ST_LOAD;
        walk_d = 8'((DEPTH - 2) / 2);
      end
    end

    if (x_insert) begin
      sift_x_d = x_data;
      node_d = 7'd0;
      op_d = OP_INSERT;
      state_d = ST_LEFT;
    end

    // a ranking short of 128 is built before the sort
    if (table_ready) begin
      state_d = ST_LOAD;
      if (!full && count_q >= 8'd4) begin
        op_d = OP_BUILD;
        walk_d = (count_q - 8'd2) >> 1;
        sort_after_build_d = 1'b1;
      end else if (count_q >= 8'd2) begin
        op_d = OP_SORT;
        walk_d = count_q - 8'd1;
      end else begin
        sorted_d = 1'b1;
      end
    end

    if (op == OP_IDLE && sorted_q && pick_req) begin
      op_d = OP_PICK;
      state_d = ST_LOAD;
    end
    if (op == OP_IDLE && sorted_q && srch_req) begin
      op_d = OP_SEARCH;
      walk_d = 8'd0;
      srch_hit_d = 1'b0;
    end
  end

  // FLAGS
  logic [DEPTH-1:0]        mark;
  logic [DEPTH-1:0]        consumed_d;
  logic [DEPTH-1:0]        free_rank;
  logic [15:0]             group_free;
  logic                    lower;            // a lower group has a free rank
  logic [15:0][2:0]        group_first;
  logic [NODE_W-1:0]       first_free_d;
  logic [15:0]             group_below;      // groups wholly below count_q
  logic [15:0]             group_at;
  logic [7:0]              index_below;

  always_comb begin
    for (int rank = 0; rank < DEPTH; rank++) begin
      mark[rank] = (mark_free && first_free_q[ROW_A-1:0] == ROW_A'(rank)) || (mark_match && match_rank == ROW_A'(rank));
    end
  end

  assign consumed_d = consumed | mark;

  // first free rank, by groups of eight
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_below[group] = count_q[7:3] > 5'(group);
      group_at[group] = count_q[7:3] == 5'(group);
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      index_below[bit_index] = count_q[2:0] > 3'(bit_index);
    end
    for (int rank = 0; rank < DEPTH; rank++) begin
      free_rank[rank] = !consumed_d[rank] && (group_below[rank / 8] || (group_at[rank / 8] && index_below[rank % 8]));
    end
    for (int group = 0; group < 16; group++) begin
      logic [7:0] bits;
      logic [2:0] first;
      bits = free_rank[group*8 +: 8];
      first[2] = !(|bits[3:0]);
      first[1] = bits[1:0] == 2'b00 && (bits[3:2] != 2'b00 || bits[5:4] == 2'b00);
      first[0] = !bits[0] && (bits[1] || (!bits[2] && (bits[3] || (!bits[4] && (bits[5] || !bits[6])))));
      group_free[group] = |bits;
      group_first[group] = first;
    end
    lower = 1'b0;
    first_free_d = |group_free ? '0 : count_q;
    for (int group = 0; group < 16; group++) begin
      if (group_free[group] && !lower) begin
        first_free_d = first_free_d | {1'b0, 4'(group), group_first[group]};
      end
      lower = lower || group_free[group];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      full <= 1'b0;
      count_q <= '0;
      hsize <= '0;
      op <= OP_IDLE;
      state <= ST_LOAD;
      walk <= '0;
      node <= '0;
      right_valid <= 1'b0;
      swap_q <= 1'b0;
      pick_q <= 1'b0;
      pend_valid <= 1'b0;
      sort_after_build <= 1'b0;
      table_seen <= 1'b0;
      sorted_q <= 1'b0;
      consumed <= '0;
      first_free_q <= '0;
      pick_ack_q <= 1'b0;
      pick_list_q <= '0;
      srch_ack_q <= 1'b0;
      srch_hit_q <= 1'b0;
      probe_valid <= 1'b0;
      match_q <= 1'b0;
    end else begin
      full <= full_d;
      count_q <= count_d;
      hsize <= hsize_d;
      op <= op_d;
      state <= state_d;
      walk <= walk_d;
      node <= node_d;
      right_valid <= right_valid_d;
      swap_q <= swap_d;
      pick_q <= pick_d;
      if (pend_set) begin
        pend_valid <= 1'b1;
      end else if (pend_write) begin
        pend_valid <= 1'b0;
      end
      sort_after_build <= sort_after_build_d;
      if (table_done) begin
        table_seen <= 1'b1;
      end
      sorted_q <= sorted_d;
      consumed <= consumed_d;
      first_free_q <= first_free_d;
      pick_ack_q <= pick_ack_d;
      pick_list_q <= pick_list_d;
      srch_ack_q <= srch_ack_d;
      srch_hit_q <= srch_hit_d;
      probe_valid <= probe_valid_d;
      match_q <= match_d;
    end
  end

  always_ff @(posedge clk) begin
    root <= root_d;
    sift_x <= sift_x_d;
    left_q <= left_d;
    right_q <= right_d;
    if (pend_set) begin
      pend_addr <= pend_addr_d;
      pend_data <= pend_data_d;
    end
    if (op == OP_IDLE && srch_req) begin
      srch_list_q <= srch_list;
    end
    probe_rank <= walk[ROW_A-1:0];
    match_rank <= probe_valid ? probe_rank : walk[ROW_A-1:0];
  end

  // SRAM
  assign pend_write = pend_valid && !read_en;
  assign ram_ce = read_en || pend_write;
  assign ram_we = !read_en;
  assign ram_addr = read_en ? read_addr : pend_addr;
  assign ram_wdata = {{(64-ENTRY_W){1'b0}}, pend_data};

  ram_128x64 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_run(bist_run),
    .bist_status(bist_status)
  );

  // OUTPUTS
  assign cent_stall = stall_q;
  assign sorted = sorted_q;
  assign count = count_q;
  assign first_free = first_free_q;
  assign pick_ack = pick_ack_q;
  assign pick_list = pick_list_q;
  assign srch_ack = srch_ack_q;
  assign srch_hit = srch_hit_q;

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      for (int part = 0; part < 4; part++) begin
        assert (!(cent_valid[part] && fifo_count[part] == 3'(FIFO_D) && !grant[part]));
      end
      assert (!(read_en && pend_valid && read_addr == pend_addr));
      assert (!(pend_set && pend_valid && read_en));
      assert (!((pick_req || srch_req) && !(sorted_q && op == OP_IDLE)));
      assert (!(pick_req && first_free_q == count_q));
    end
  end

endmodule
