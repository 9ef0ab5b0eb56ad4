// One query's k nearest candidates, as a 4-ary max-heap in a 64x256 SRAM.
module merge_heap
  import ivf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,          // pulse: a new list phase
  input  logic [K_W-1:0]         k,              // 0 to 256, taken at start

  // candidates from the four partitions, with two credits each
  input  logic [3:0]             cand_valid,
  input  logic [3:0][CAND_W-1:0] cand_data,
  output logic [3:0]             cand_credit,    // pulse per freed buffer entry

  output logic [DIST_W-1:0]      kth,            // root distance once k are held, else all ones
  output logic                   idle,           // nothing buffered, arriving or in progress
  output logic [K_W-1:0]         held,           // entries held, 0 to k

  // sorted drain, nearest first
  input  logic                   drain,          // pulse
  output logic                   out_valid,
  output logic [CAND_W-1:0]      out_data,
  output logic                   out_last,
  input  logic                   out_ready,

  input  logic                   bist_run,
  output logic [12:0]            bist_status
);

  // Node 0 is the root register and nodes 1 to 4 are the top-row registers.
  // SRAM row r (1 to 63) holds the children of node r, nodes 4r+1 to 4r+4, in
  // slots 0 to 3 of 64 bits, so row 0 is never used. A row of level 2 or 4
  // (rows 1 to 4 and 21 to 63) is worked on in even_row and a row of level 3
  // (rows 5 to 20) in odd_row. Each is written back only when another row of
  // its levels replaces it, because the SRAM has no write mask.

  localparam int SLOT_W = 64;
  localparam int ROW_W = 4 * SLOT_W;
  localparam int NODE_W = 9;
  localparam int ROW_A = 6;
  localparam logic [K_W-1:0] K_MAX = K_W'(256);

  typedef logic [CAND_W-1:0] cand_t;
  typedef cand_t [3:0] row_t;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_INSERT,
    OP_BUILD,
    OP_SORT,
    OP_STREAM
  } op_t;

  typedef enum logic [1:0] {
    STEP_NEXT,
    STEP_CAPTURE,
    STEP_COMPARE,
    STEP_ADVANCE
  } step_t;

  typedef enum logic [1:0] {
    SRC_TOP,
    SRC_EVEN,
    SRC_ODD,
    SRC_RAM
  } src_t;

  // ORDER AND NODE GEOMETRY
  function automatic logic is_less(input cand_t a, input cand_t b);
    is_less = {a[DIST_W-1:0], a[CAND_W-1:DIST_W]} < {b[DIST_W-1:0], b[CAND_W-1:DIST_W]};
  endfunction

  function automatic logic [2:0] level_of(input logic [NODE_W-1:0] node);
    level_of = node == 9'd0 ? 3'd0 : node < 9'd5 ? 3'd1 : node < 9'd21 ? 3'd2 : node < 9'd85 ? 3'd3 : 3'd4;
  endfunction

  function automatic logic [ROW_A-1:0] row_of(input logic [NODE_W-1:0] node);
    row_of = ROW_A'((node - 9'd1) >> 2);
  endfunction

  function automatic logic [1:0] slot_of(input logic [NODE_W-1:0] node);
    slot_of = 2'(node - 9'd1);
  endfunction

  function automatic logic [3:0] child_mask(input logic [NODE_W-1:0] node, input logic [NODE_W-1:0] size);
    logic [NODE_W+1:0] first;
    first = {node, 2'b01};
    for (int slot = 0; slot < 4; slot++) begin
      child_mask[slot] = first + (NODE_W+2)'(slot) < {2'b00, size};
    end
  endfunction

  function automatic logic [ROW_W-1:0] pack_row(input row_t row);
    for (int slot = 0; slot < 4; slot++) begin
      pack_row[slot*SLOT_W +: SLOT_W] = {{(SLOT_W-CAND_W){1'b0}}, row[slot]};
    end
  endfunction

  // STATE
  logic [3:0][CAND_W-1:0]  buf_first;
  logic [3:0][CAND_W-1:0]  buf_second;
  logic [3:0]              buf_write;        // entry that the next arrival fills
  logic [3:0]              buf_read;         // entry at the head
  logic [3:0][1:0]         buf_count;
  logic [1:0]              rr;               // partition with first claim
  logic [1:0]              pop_count;        // popped entries waiting for the head
  logic                    pop_write;        // entry that the next pop fills
  logic                    pop_read;
  cand_t                   pop_queue [2];
  logic                    head_valid;       // candidate compared with the root
  cand_t                   head_data;
  logic                    x_valid;          // candidate under decision
  cand_t                   x_data;
  logic                    x_less;           // x_data below the root, registered
  logic                    root_moved;       // the root was written as head_data moved on

  cand_t                   root;
  row_t                    top_row;
  row_t                    even_row;
  row_t                    odd_row;
  logic [ROW_A-1:0]        even_tag;
  logic [ROW_A-1:0]        odd_tag;
  logic                    even_valid;
  logic                    odd_valid;
  logic                    even_dirty;
  logic                    odd_dirty;

  logic [K_W-1:0]          k_q;
  logic                    k_zero;
  logic                    full;
  logic [NODE_W-1:0]       held_q;
  logic [NODE_W-1:0]       hsize;            // heap size, shrinks during the sort
  logic [DIST_W-1:0]       kth_q;

  op_t                     op;
  step_t                   step;
  logic [NODE_W-1:0]       walk;             // node being built, sorted or sent
  logic [2:0]              walk_level;
  logic [ROW_A-1:0]        walk_row;
  logic [1:0]              walk_slot;
  logic [NODE_W-1:0]       cur_node;
  logic [2:0]              cur_level;
  logic [1:0]              cur_slot;
  cand_t                   sift_x;
  logic [3:0]              mask_q;           // children present
  src_t                    src;
  logic                    cap_valid;
  logic [ROW_A-1:0]        cap_row;
  logic                    cap_odd;
  logic                    sort_after_build;

  logic                    out_valid_q;
  cand_t                   out_data_q;
  logic                    out_last_q;
  logic                    skid_valid;
  cand_t                   skid_data;
  logic                    skid_last;

  // SRAM PORT
  logic                    ram_ce;
  logic                    ram_we;
  logic [ROW_A-1:0]        ram_addr;
  logic [ROW_W-1:0]        ram_wdata;
  logic [ROW_W-1:0]        ram_rdata;
  row_t                    ram_row;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      ram_row[slot] = ram_rdata[slot*SLOT_W +: CAND_W];
    end
  end

  // ARBITRATION
  // The buffer for the next pop is chosen a cycle ahead, so a pop sees only
  // the registered one-hot select. The choice leaves out this cycle's pop,
  // which keeps the buffer counts out of the loop. A buffer whose only entry
  // was just taken can then be chosen, but only when no other buffer holds an
  // entry, and last_taken holds its grant back for that cycle.
  logic [3:0][1:0]         count_d;
  logic [3:0]              request_d;
  logic [1:0]              rr_d;
  logic [1:0]              pick_d;
  logic [3:0]              last_taken;
  logic [3:0]              select;           // buffer that a pop takes, one-hot
  logic [1:0]              select_part;
  logic                    x_take;
  logic                    head_move;        // head_data goes on to x_data
  logic                    head_load;
  logic [3:0]              grant;

  // A pop needs only a free entry in the pop queue, so the decision on
  // x_data never reaches the arbiter, the buffers or the credits. The head
  // loads only from the queue, because the buffers stand beside their
  // partitions and a pop's select and data cross most of the die.
  assign grant = pop_count == 2'd2 ? 4'b0 : select & ~last_taken;
  assign head_load = (!head_valid || head_move) && pop_count != 2'd0;
  assign select_part = {select[2] || select[3], select[1] || select[3]};

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      count_d[part] = buf_count[part] + {1'b0, cand_valid[part]} - {1'b0, grant[part]};
      request_d[part] = buf_count[part] != 2'd0 || cand_valid[part];
    end
    rr_d = |grant ? select_part + 2'd1 : rr;
    pick_d = rr_d;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request_d[rr_d + 2'(offset)]) begin
        pick_d = rr_d + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_count <= '0;
      buf_write <= '0;
      buf_read <= '0;
      rr <= '0;
      select <= '0;
      last_taken <= '0;
      pop_count <= '0;
      pop_write <= 1'b0;
      pop_read <= 1'b0;
      head_valid <= 1'b0;
      x_valid <= 1'b0;
      cand_credit <= '0;
    end else begin
      buf_count <= count_d;
      for (int part = 0; part < 4; part++) begin
        buf_write[part] <= buf_write[part] ^ cand_valid[part];
        buf_read[part] <= buf_read[part] ^ grant[part];
      end
      rr <= rr_d;
      select <= |request_d ? 4'(1) << pick_d : 4'b0;
      for (int part = 0; part < 4; part++) begin
        last_taken[part] <= grant[part] && buf_count[part] == 2'd1 && !cand_valid[part];
      end
      cand_credit <= grant;
      pop_count <= pop_count + {1'b0, |grant} - {1'b0, head_load};
      if (|grant) begin
        pop_write <= !pop_write;
      end
      if (head_load) begin
        pop_read <= !pop_read;
      end
      if (!head_valid || head_move) begin
        head_valid <= pop_count != 2'd0;
      end
      if (head_move) begin
        x_valid <= head_valid;
      end
    end
  end

  // entries
  // An arrival is written by its own pointer, so the grant never reaches the
  // write enables of the buffer entries. The popped entry is chosen by the
  // registered select alone, because a pop only loads it when the grant
  // equals the select.
  cand_t                   pop_data;

  always_comb begin
    pop_data = '0;
    for (int part = 0; part < 4; part++) begin
      pop_data = pop_data | ({CAND_W{select[part]}} & (buf_read[part] ? buf_second[part] : buf_first[part]));
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (cand_valid[part] && !buf_write[part]) begin
        buf_first[part] <= cand_data[part];
      end
      if (cand_valid[part] && buf_write[part]) begin
        buf_second[part] <= cand_data[part];
      end
    end
    if (|grant) begin
      pop_queue[pop_write] <= pop_data;
    end
    if (head_load) begin
      head_data <= pop_queue[pop_read];
    end
    if (head_move) begin
      x_data <= head_data;
    end
  end

  // ROOT COMPARE
  // A candidate spends a cycle at the head, where it is compared with the
  // root, and is decided from the registered result. The result is worked
  // out again every cycle that the candidate waits.
  logic                    root_step;        // the engine writes the root
  logic [4:0]              x_under;          // x_data below each top child and sift_x
  logic                    x_less_next;      // x_data below the next root

  assign head_move = !x_valid || x_take;
  assign root_step = op != OP_IDLE && step == STEP_ADVANCE && cur_level == 3'd0;

  // An engine step at the root writes the largest of sift_x and the present
  // top children, so a waiting candidate is below the new root when it is
  // below any of them. These compares start at registers, and the next
  // insert need not wait for the new root. A candidate that moves into
  // x_data in that cycle is compared with the old root, and an insert waits
  // a cycle for it. That follows only a drop or an empty x_data, and a second
  // set for head_data would cost five more comparators.
  logic [3:0]              x_below_top;
  logic                    x_below_root;
  logic                    head_below_root;

  // Every compare is a module of its own, so that synthesis maps it for its
  // own delay rather than sizing it down beside the heap's longest cone.

  for (genvar slot = 0; slot < 4; slot++) begin : g_x_top
    key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_less (
      .a(x_data),
      .b(top_row[slot]),
      .less(x_below_top[slot])
    );
  end

  key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_x_sift (
    .a(x_data),
    .b(sift_x),
    .less(x_under[4])
  );

  key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_x_root (
    .a(x_data),
    .b(root),
    .less(x_below_root)
  );

  key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_head_root (
    .a(head_data),
    .b(root),
    .less(head_below_root)
  );

  assign x_under[3:0] = mask_q & x_below_top;
  assign x_less_next = root_step ? |x_under : x_below_root;

  always_ff @(posedge clk) begin
    x_less <= head_move ? head_below_root : x_less_next;
    root_moved <= root_step && head_move;
  end

  // COMPARE UNIT
  // The four children and the moving value are compared pairwise in parallel
  // and only the comparison bits are registered. The SRAM row has
  // comparators of its own, so the path from the SRAM output holds one
  // comparator and the final select. The child is chosen from the
  // registered bits in the next cycle.
  logic                    engine_free;
  logic                    cmp_candidate;    // the unit is free for the candidate's first level
  logic                    cmp_top;          // row sources, one-hot
  logic                    cmp_even;
  logic                    cmp_odd;
  logic                    cmp_ram;
  cand_t                   cmp_x;
  row_t                    cmp_row;          // register sources
  logic [3:0]              row_over;
  logic [5:0]              row_less;
  logic [3:0]              ram_over;
  logic [5:0]              ram_less;
  logic [3:0]              cmp_over;         // child above the moving value
  logic [5:0]              cmp_less;         // pairs 01, 02, 03, 12, 13, 23
  logic [3:0]              over_q;
  logic [5:0]              less_q;

  // The operand selects are registers, set a cycle ahead from the next
  // state, so the compare path starts at its own flops and not at the state
  // decode. The row sources are an AND-OR, because a mux tree of this width
  // costs about three times the cells.
  assign cmp_x = cmp_candidate ? x_data : sift_x;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      cmp_row[slot] = ({CAND_W{cmp_top}} & top_row[slot]) | ({CAND_W{cmp_even}} & even_row[slot])
                    | ({CAND_W{cmp_odd}} & odd_row[slot]);
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_over
    key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_row (
      .a(cmp_x),
      .b(cmp_row[slot]),
      .less(row_over[slot])
    );

    key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_ram (
      .a(cmp_x),
      .b(ram_row[slot]),
      .less(ram_over[slot])
    );
  end

  // pairs 01, 02, 03, 12, 13, 23
  localparam logic [11:0] PAIR_FIRST = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_SECOND = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  for (genvar pair = 0; pair < 6; pair++) begin : g_order
    key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_row (
      .a(cmp_row[PAIR_FIRST[2*pair +: 2]]),
      .b(cmp_row[PAIR_SECOND[2*pair +: 2]]),
      .less(row_less[pair])
    );

    key_less #(.WIDTH(CAND_W), .DIST_BITS(DIST_W)) u_ram (
      .a(ram_row[PAIR_FIRST[2*pair +: 2]]),
      .b(ram_row[PAIR_SECOND[2*pair +: 2]]),
      .less(ram_less[pair])
    );
  end

  assign cmp_over = cmp_ram ? ram_over : row_over;
  assign cmp_less = cmp_ram ? ram_less : row_less;

  // CHILD CHOICE
  // the largest present child, the lower slot on a tie
  logic [3:0]              win;
  logic [3:0][NODE_W-1:0]  child_node;
  logic [3:0][3:0]         child_kids;       // which children each child has
  logic [3:0]              child_hit;        // that child's own children row is held
  logic [3:0]              deep;             // children that have children
  logic [3:0]              child_hit_d;
  logic [3:0]              deep_d;
  logic                    adv_swap;         // a child beats sift_x
  logic                    adv_descend;      // and has children of its own
  logic [1:0]              adv_pick;         // that child's slot

  assign win[0] = mask_q[0] && (!mask_q[1] || !less_q[0]) && (!mask_q[2] || !less_q[1]) && (!mask_q[3] || !less_q[2]);
  assign win[1] = mask_q[1] && (!mask_q[0] || less_q[0]) && (!mask_q[2] || !less_q[3]) && (!mask_q[3] || !less_q[4]);
  assign win[2] = mask_q[2] && (!mask_q[0] || less_q[1]) && (!mask_q[1] || less_q[3]) && (!mask_q[3] || !less_q[5]);
  assign win[3] = mask_q[3] && (!mask_q[0] || less_q[2]) && (!mask_q[1] || less_q[4]) && (!mask_q[2] || less_q[5]);

  // Every child's number and children are worked out from registers beside
  // the choice, which then only selects among them. Whether a child has
  // children and whether its row is held are registers of their own, set a
  // cycle ahead from the next state, because they gate the descent and the
  // SRAM enable.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [NODE_W-1:0] node;
      node = {cur_node[6:0], 2'b01} + 9'(slot);
      child_node[slot] = node;
      child_kids[slot] = child_mask(node, hsize);
    end
  end

  assign adv_swap = |(win & over_q);
  assign adv_descend = |(win & over_q & deep);
  assign adv_pick = {win[2] || win[3], win[1] || win[3]};

  // CANDIDATE DECISION
  // A candidate is compared with the root, because the partition filter may
  // have passed it against an older k-th distance. The registered result
  // holds for the root of its own cycle, except when root_moved is set. It
  // was then taken against the root before an insert's first step, and that
  // root only falls, so a drop is still right but an insert waits. It is also
  // stale just after an append to node 0, while the heap is short of k or
  // building. Candidates wait during the build, whose root is not yet the
  // largest.
  logic                    heap_open;
  logic                    x_drop;
  logic                    x_append;
  logic                    x_insert;

  assign heap_open = op == OP_IDLE || op == OP_INSERT;
  assign x_drop = x_valid && (k_zero || (full && heap_open && !x_less));
  assign x_append = x_valid && !k_zero && !full && op == OP_IDLE;
  assign x_insert = x_valid && full && x_less && !root_moved && engine_free;
  assign x_take = x_drop || x_append || x_insert;

  // NODE ACCESS
  logic [NODE_W-1:0]       adv_child;
  logic [3:0]              adv_kids;
  logic [ROW_A-1:0]        kid_row;          // children row of the node that is read
  logic [2:0]              kid_level;
  cand_t                   kid_value;
  logic [3:0]              kid_mask;
  logic                    kid_odd;
  logic                    kid_hit;
  logic                    walk_odd;
  logic                    walk_resident;    // the row that holds walk is in its register
  logic                    walk_resident_d;
  logic [ROW_A-1:0]        even_tag_d;
  logic [ROW_A-1:0]        odd_tag_d;
  logic                    even_valid_d;
  logic                    odd_valid_d;
  logic [2:0]              append_level;
  logic                    append_resident;

  always_comb begin
    adv_child = '0;
    adv_kids = '0;
    for (int slot = 0; slot < 4; slot++) begin
      adv_child = adv_child | (win[slot] ? child_node[slot] : '0);
      adv_kids = adv_kids | (win[slot] ? child_kids[slot] : '0);
    end
  end

  assign kid_row = step == STEP_ADVANCE ? adv_child[ROW_A-1:0] : walk[ROW_A-1:0];
  assign kid_level = step == STEP_ADVANCE ? cur_level + 3'd1 : walk_level;
  assign kid_mask = step == STEP_ADVANCE ? adv_kids : child_mask(walk, hsize);
  assign kid_odd = kid_level == 3'd2;
  assign kid_hit = step == STEP_ADVANCE ? |(win & child_hit) : (kid_odd ? odd_valid && odd_tag == kid_row : even_valid && even_tag == kid_row);

  assign walk_odd = walk_level == 3'd3;

  // The node's level and, outside an advance, its slot are registers set a
  // cycle ahead from the next state, so the step decode stays off the value
  // select that feeds the row writes.
  logic [3:0]              kid_pick;         // one-hot kid_slot
  logic                    kid_advance;
  logic [3:0]              walk_pick;
  logic                    kid_root;
  logic                    kid_top;
  logic                    kid_even;
  logic                    kid_odd_row;

  assign kid_pick = kid_advance ? win : walk_pick;

  always_comb begin
    kid_value = {CAND_W{kid_root}} & root;
    for (int slot = 0; slot < 4; slot++) begin
      kid_value = kid_value | ({CAND_W{kid_pick[slot] && kid_top}} & top_row[slot])
                | ({CAND_W{kid_pick[slot] && kid_even}} & even_row[slot])
                | ({CAND_W{kid_pick[slot] && kid_odd_row}} & odd_row[slot]);
    end
  end

  assign append_level = level_of(held_q);
  assign append_resident = append_level == 3'd3 ? odd_valid && odd_tag == row_of(held_q) : even_valid && even_tag == row_of(held_q);

  // ENGINE
  // A sift level is a compare cycle and an advance cycle. The advance writes
  // the node that the compare decided and issues the next row's read, and the
  // compare that takes the row writes back the row it replaces, so the single
  // port serves one read and one write per level.
  op_t                     op_d;
  step_t                   step_d;
  logic [NODE_W-1:0]       walk_d;
  logic [NODE_W-1:0]       cur_node_d;
  logic [2:0]              cur_level_d;
  cand_t                   sift_x_d;
  logic [3:0]              mask_d;
  src_t                    src_d;
  logic                    cap_valid_d;
  logic [ROW_A-1:0]        cap_row_d;
  logic                    cap_odd_d;
  logic [NODE_W-1:0]       hsize_d;
  logic [NODE_W-1:0]       held_d;
  logic                    full_d;
  logic [DIST_W-1:0]       kth_d;
  logic                    sort_after_build_d;
  logic                    push;             // the drain sends kid_value
  logic                    push_last;
  logic                    step_done;
  logic                    fetch_kids;
  logic                    fetch_walk_row;
  logic                    fetch_en;
  logic [ROW_A-1:0]        fetch_row;
  logic                    node1_en;
  logic [2:0]              node1_level;
  logic [1:0]              node1_slot;
  cand_t                   node1_value;
  logic                    node2_en;
  logic [2:0]              node2_level;
  logic [1:0]              node2_slot;
  cand_t                   node2_value;
  logic [2:0]              walk_level_d;
  logic [ROW_A-1:0]        walk_row_d;
  logic [1:0]              walk_slot_d;
  logic [1:0]              cur_slot_d;
  logic                    evict_en;
  logic                    evict_odd;
  logic [DIST_W-1:0]       fill_max;         // largest distance appended
  logic [DIST_W-1:0]       fill_max_d;

  // LARGEST APPENDED DISTANCE
  // While the heap fills, the root holds node 0 and not the largest entry,
  // so the k-th distance that is broadcast at k comes from here.
  assign fill_max_d = held_q == 9'd0 || x_data[DIST_W-1:0] > fill_max ? x_data[DIST_W-1:0] : fill_max;

  always_ff @(posedge clk) begin
    if (x_append) begin
      fill_max <= fill_max_d;
    end
  end

  // node values, one-hot
  logic                    node1_x;
  logic                    node1_kid;
  logic                    node1_sift;
  logic                    node2_x;
  logic                    node2_root;
  logic                    node2_sift;

  assign node1_x = x_append;
  assign node1_kid = !x_append && adv_swap;
  assign node1_sift = !x_append && !adv_swap;
  assign node2_x = x_append;
  assign node2_root = !x_append && op == OP_SORT && step == STEP_NEXT;
  assign node2_sift = !node2_x && !node2_root;

  assign node1_value = ({CAND_W{node1_x}} & x_data) | ({CAND_W{node1_kid}} & kid_value)
                     | ({CAND_W{node1_sift}} & sift_x);
  assign node2_value = ({CAND_W{node2_x}} & x_data) | ({CAND_W{node2_root}} & root)
                     | ({CAND_W{node2_sift}} & sift_x);

  assign engine_free = op == OP_IDLE || (op == OP_INSERT && step == STEP_ADVANCE && cur_level >= 3'd2 && !adv_descend);

  always_comb begin
    op_d = op;
    step_d = step;
    walk_d = walk;
    cur_node_d = cur_node;
    cur_level_d = cur_level;
    sift_x_d = sift_x;
    mask_d = mask_q;
    src_d = src;
    cap_odd_d = cap_odd;
    hsize_d = hsize;
    held_d = held_q;
    full_d = full;
    kth_d = kth_q;
    sort_after_build_d = sort_after_build;
    push = 1'b0;
    push_last = walk == held_q - 9'd1;
    step_done = 1'b0;
    fetch_kids = 1'b0;
    fetch_walk_row = 1'b0;
    fetch_en = 1'b0;
    fetch_row = cap_row;
    cur_slot_d = cur_slot;
    node1_en = 1'b0;
    node1_level = cur_level;
    node1_slot = cur_slot;
    node2_en = 1'b0;
    node2_level = cur_level + 3'd1;
    node2_slot = adv_pick;
    evict_en = 1'b0;
    evict_odd = append_level == 3'd3;

    if (op != OP_IDLE) begin
      case (step)
        STEP_COMPARE: begin
          step_d = STEP_ADVANCE;
        end

        STEP_CAPTURE: begin
          step_d = STEP_NEXT;
        end

        STEP_ADVANCE: begin
          node1_en = 1'b1;
          if (op == OP_INSERT && cur_level == 3'd0) begin
            kth_d = node1_value[DIST_W-1:0];
          end
          if (adv_descend) begin
            cur_node_d = adv_child;
            cur_level_d = cur_level + 3'd1;
            cur_slot_d = adv_pick;
            fetch_kids = 1'b1;
          end else begin
            node2_en = adv_swap;
            step_done = 1'b1;
          end
        end

        default: begin
          // the build ends when walk steps down past the root
          if (op == OP_BUILD) begin
            if (walk == '1) begin
              op_d = OP_IDLE;
              if (sort_after_build) begin
                op_d = OP_SORT;
              end
              walk_d = held_q - 9'd1;
              sort_after_build_d = 1'b0;
            end else if (!walk_resident) begin
              fetch_walk_row = 1'b1;
            end else begin
              sift_x_d = kid_value;
              cur_node_d = walk;
              cur_level_d = walk_level;
              cur_slot_d = walk_slot;
              if (walk_level == 3'd0) begin
                mask_d = child_mask(9'd0, hsize);
                src_d = SRC_TOP;
                step_d = STEP_COMPARE;
              end else begin
                fetch_kids = 1'b1;
              end
            end
          end

          // the root goes to the last node and that node's value sifts down
          if (op == OP_SORT) begin
            if (walk == 9'd0) begin
              op_d = OP_STREAM;
            end else if (!walk_resident) begin
              fetch_walk_row = 1'b1;
            end else begin
              sift_x_d = kid_value;
              node2_en = 1'b1;
              node2_level = walk_level;
              node2_slot = walk_slot;
              hsize_d = walk;
              cur_node_d = 9'd0;
              cur_level_d = 3'd0;
              mask_d = child_mask(9'd0, walk);
              src_d = SRC_TOP;
              step_d = STEP_COMPARE;
            end
          end

          if (op == OP_STREAM) begin
            if (!walk_resident) begin
              fetch_walk_row = 1'b1;
            end else if (!skid_valid) begin
              push = 1'b1;
              walk_d = walk + 9'd1;
              if (push_last) begin
                op_d = OP_IDLE;
              end
            end
          end
        end
      endcase
    end

    // ROW FETCH
    if (fetch_walk_row) begin
      fetch_en = 1'b1;
      fetch_row = walk_row;
      cap_odd_d = walk_odd;
      step_d = STEP_CAPTURE;
    end
    if (fetch_kids) begin
      fetch_en = !kid_hit;
      fetch_row = kid_row;
      cap_odd_d = kid_odd;
      mask_d = kid_mask;
      src_d = SRC_RAM;
      if (kid_hit && kid_odd) begin
        src_d = SRC_ODD;
      end
      if (kid_hit && !kid_odd) begin
        src_d = SRC_EVEN;
      end
      step_d = STEP_COMPARE;
    end
    cap_valid_d = fetch_en;
    cap_row_d = fetch_row;

    if (step_done) begin
      step_d = STEP_NEXT;
      if (op == OP_INSERT) begin
        op_d = OP_IDLE;
      end else begin
        walk_d = walk - 9'd1;
      end
    end

    // Appends fill the nodes in order until k are held, and the build then
    // starts at the parent of the last node. With k of 1 there is no parent,
    // and the build ends at once.
    if (x_append) begin
      held_d = held_q + 9'd1;
      hsize_d = hsize + 9'd1;
      node1_en = held_q == 9'd0;
      node1_level = 3'd0;
      node2_en = held_q != 9'd0;
      node2_level = append_level;
      node2_slot = slot_of(held_q);
      evict_en = held_q >= 9'd5 && !append_resident;
      if (held_q + 9'd1 == {1'b0, k_q}) begin
        full_d = 1'b1;
        kth_d = fill_max_d;
        op_d = OP_BUILD;
        step_d = STEP_NEXT;
        walk_d = held_q == 9'd0 ? '1 : (held_q - 9'd1) >> 2;
      end
    end

    if (x_insert) begin
      sift_x_d = x_data;
      cur_node_d = 9'd0;
      cur_level_d = 3'd0;
      mask_d = child_mask(9'd0, hsize);
      op_d = OP_INSERT;
      step_d = STEP_ADVANCE;
    end

    // A heap short of k is built before the sort. A drain with nothing held
    // sends nothing.
    if (drain && op == OP_IDLE && held_q != 9'd0) begin
      step_d = STEP_NEXT;
      if (!full && held_q >= 9'd2) begin
        op_d = OP_BUILD;
        walk_d = (held_q - 9'd2) >> 2;
        sort_after_build_d = 1'b1;
      end else begin
        op_d = OP_SORT;
        walk_d = held_q - 9'd1;
      end
    end

    // The place of walk and whether its row is held are found a cycle early
    // from the next tags, so the steps that use them start from registers.
    walk_level_d = level_of(walk_d);
    walk_row_d = row_of(walk_d);
    walk_slot_d = slot_of(walk_d);
    even_tag_d = even_tag;
    even_valid_d = even_valid;
    odd_tag_d = odd_tag;
    odd_valid_d = odd_valid;
    if (cap_valid && cap_odd) begin
      odd_tag_d = cap_row;
      odd_valid_d = 1'b1;
    end
    if (cap_valid && !cap_odd) begin
      even_tag_d = cap_row;
      even_valid_d = 1'b1;
    end
    if (evict_en && evict_odd) begin
      odd_tag_d = row_of(held_q);
      odd_valid_d = 1'b1;
    end
    if (evict_en && !evict_odd) begin
      even_tag_d = row_of(held_q);
      even_valid_d = 1'b1;
    end
    if (walk_level_d < 3'd2) begin
      walk_resident_d = 1'b1;
    end else if (walk_level_d == 3'd3) begin
      walk_resident_d = odd_valid_d && odd_tag_d == walk_row_d;
    end else begin
      walk_resident_d = even_valid_d && even_tag_d == walk_row_d;
    end

    for (int slot = 0; slot < 4; slot++) begin
      logic [NODE_W-1:0] node;
      node = {cur_node_d[6:0], 2'b01} + 9'(slot);
      deep_d[slot] = {node, 2'b01} < {2'b00, hsize_d};
      if (cur_level_d == 3'd1) begin
        child_hit_d[slot] = odd_valid_d && odd_tag_d == node[ROW_A-1:0];
      end else begin
        child_hit_d[slot] = even_valid_d && even_tag_d == node[ROW_A-1:0];
      end
    end
  end

  // node selects for the next cycle
  logic [2:0]              kid_level_d;

  assign kid_level_d = step_d == STEP_ADVANCE ? cur_level_d + 3'd1 : walk_level_d;

  // operand selects for the next cycle
  logic                    cmp_candidate_d;

  assign cmp_candidate_d = op_d == OP_IDLE || step_d == STEP_ADVANCE;

  // A k of 0 holds nothing, so kth is 0 and every candidate is dropped. Reset
  // leaves the heap in that state.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      k_q <= start ? (k > K_MAX ? K_MAX : k) : '0;
      k_zero <= !start || k == '0;
      full <= 1'b0;
      held_q <= '0;
      hsize <= '0;
      kth_q <= (start && k != '0) ? DIST_NONE : '0;
      op <= OP_IDLE;
      step <= STEP_NEXT;
      walk <= '0;
      walk_resident <= 1'b1;
      walk_level <= '0;
      walk_row <= '0;
      walk_slot <= '0;
      cur_node <= '0;
      cur_level <= '0;
      cur_slot <= '0;
      deep <= '0;
      child_hit <= '0;
      mask_q <= '0;
      src <= SRC_TOP;
      kid_advance <= 1'b0;
      walk_pick <= 4'b0001;
      kid_root <= 1'b1;
      kid_top <= 1'b0;
      kid_even <= 1'b0;
      kid_odd_row <= 1'b0;
      cmp_candidate <= 1'b1;
      cmp_top <= 1'b1;
      cmp_even <= 1'b0;
      cmp_odd <= 1'b0;
      cmp_ram <= 1'b0;
      cap_valid <= 1'b0;
      cap_odd <= 1'b0;
      sort_after_build <= 1'b0;
    end else begin
      full <= full_d;
      held_q <= held_d;
      hsize <= hsize_d;
      kth_q <= kth_d;
      op <= op_d;
      step <= step_d;
      walk <= walk_d;
      walk_resident <= walk_resident_d;
      walk_level <= walk_level_d;
      walk_row <= walk_row_d;
      walk_slot <= walk_slot_d;
      cur_node <= cur_node_d;
      cur_level <= cur_level_d;
      cur_slot <= cur_slot_d;
      deep <= deep_d;
      child_hit <= child_hit_d;
      mask_q <= mask_d;
      src <= src_d;
      kid_advance <= step_d == STEP_ADVANCE;
      walk_pick <= 4'(1) << walk_slot_d;
      kid_root <= kid_level_d == 3'd0;
      kid_top <= kid_level_d == 3'd1;
      kid_even <= kid_level_d == 3'd2 || kid_level_d == 3'd4;
      kid_odd_row <= kid_level_d == 3'd3;
      cmp_candidate <= cmp_candidate_d;
      cmp_top <= cmp_candidate_d || src_d == SRC_TOP;
      cmp_even <= !cmp_candidate_d && src_d == SRC_EVEN;
      cmp_odd <= !cmp_candidate_d && src_d == SRC_ODD;
      cmp_ram <= !cmp_candidate_d && src_d == SRC_RAM;
      cap_valid <= cap_valid_d;
      cap_odd <= cap_odd_d;
      sort_after_build <= sort_after_build_d;
    end
  end

  // The compare bits are loaded in every cycle, because only the advance
  // step reads them, and it always follows a compare step or an insert. An
  // enable here would sit at the end of the SRAM read path.
  always_ff @(posedge clk) begin
    sift_x <= sift_x_d;
    cap_row <= cap_row_d;
    over_q <= cmp_over;
    less_q <= cmp_less;
  end

  // ROW REGISTERS
  logic [3:0]              top_write1;
  logic [3:0]              top_write2;
  logic [3:0]              even_write1;
  logic [3:0]              even_write2;
  logic [3:0]              odd_write1;
  logic [3:0]              odd_write2;
  logic                    even_capture;
  logic                    odd_capture;
  cand_t                   top_value;
  cand_t                   even_value;
  cand_t                   odd_value;

  assign even_capture = cap_valid && !cap_odd;
  assign odd_capture = cap_valid && cap_odd;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      top_write1[slot] = node1_en && node1_level == 3'd1 && node1_slot == 2'(slot);
      top_write2[slot] = node2_en && node2_level == 3'd1 && node2_slot == 2'(slot);
      odd_write1[slot] = node1_en && node1_level == 3'd3 && node1_slot == 2'(slot);
      odd_write2[slot] = node2_en && node2_level == 3'd3 && node2_slot == 2'(slot);
      even_write1[slot] = node1_en && (node1_level == 3'd2 || node1_level == 3'd4) && node1_slot == 2'(slot);
      even_write2[slot] = node2_en && (node2_level == 3'd2 || node2_level == 3'd4) && node2_slot == 2'(slot);
    end
  end

  // The two nodes written in one cycle are never in the same row.
  assign top_value = |top_write1 ? node1_value : node2_value;
  assign even_value = |even_write1 ? node1_value : node2_value;
  assign odd_value = |odd_write1 ? node1_value : node2_value;

  always_ff @(posedge clk) begin
    if (node1_en && node1_level == 3'd0) begin
      root <= node1_value;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (top_write1[slot] || top_write2[slot]) begin
        top_row[slot] <= top_value;
      end
      if (odd_capture || odd_write1[slot] || odd_write2[slot]) begin
        odd_row[slot] <= odd_capture ? ram_row[slot] : odd_value;
      end
      if (even_capture || even_write1[slot] || even_write2[slot]) begin
        even_row[slot] <= even_capture ? ram_row[slot] : even_value;
      end
    end
    even_tag <= even_tag_d;
    odd_tag <= odd_tag_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      even_valid <= 1'b0;
      odd_valid <= 1'b0;
      even_dirty <= 1'b0;
      odd_dirty <= 1'b0;
    end else begin
      even_valid <= even_valid_d;
      odd_valid <= odd_valid_d;
      if (odd_capture) begin
        odd_dirty <= 1'b0;
      end
      if (even_capture) begin
        even_dirty <= 1'b0;
      end
      if (|odd_write1 || |odd_write2) begin
        odd_dirty <= 1'b1;
      end
      if (|even_write1 || |even_write2) begin
        even_dirty <= 1'b1;
      end
    end
  end

  // SRAM
  logic                    writeback;
  logic                    evict_write;
  logic                    write_odd;

  assign writeback = cap_valid && (cap_odd ? odd_valid && odd_dirty : even_valid && even_dirty);
  assign evict_write = evict_en && (evict_odd ? odd_valid && odd_dirty : even_valid && even_dirty);
  assign write_odd = writeback ? cap_odd : evict_odd;

  // A read and a write never meet, so the address and write enable follow
  // the write alone and the row hit, which is late, reaches only ram_ce.
  assign ram_ce = fetch_en || writeback || evict_write;
  assign ram_we = writeback || evict_write;
  assign ram_addr = ram_we ? (write_odd ? odd_tag : even_tag) : fetch_row;
  assign ram_wdata = pack_row(write_odd ? odd_row : even_row);

  ram_64x256 u_ram (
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

  // OUTPUT REGISTER AND SKID
  // The drain sends only while the skid is empty, so out_ready reaches these
  // registers and not the walk. A stalled output parks one entry in the skid.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      out_valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid_q || out_ready) begin
      out_valid_q <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid_q || out_ready) begin
      out_data_q <= skid_valid ? skid_data : kid_value;
      out_last_q <= skid_valid ? skid_last : push_last;
    end else if (push) begin
      skid_data <= kid_value;
      skid_last <= push_last;
    end
  end

  // OUTPUTS
  assign kth = kth_q;
  assign held = held_q;
  assign idle = !(|cand_valid) && !(|select) && pop_count == 2'd0 && !head_valid && !x_valid && op == OP_IDLE && !out_valid_q && !skid_valid;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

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
      assert (!(fetch_en && (writeback || evict_write)));
      assert (!(writeback && evict_write));
      for (int part = 0; part < 4; part++) begin
        assert (!(cand_valid[part] && buf_count[part] == 2'd2 && !grant[part]));
        assert (!(grant[part] && buf_count[part] == 2'd0));
      end
      assert (!(drain && !idle));
      assert (!(cap_valid && (node1_en || node2_en)));
      assert (!(push && skid_valid));
      assert (kid_pick == (step == STEP_ADVANCE ? win : 4'(1) << walk_slot));
      assert ({kid_root, kid_top, kid_even, kid_odd_row} == {kid_level == 3'd0, kid_level == 3'd1, kid_level == 3'd2 || kid_level == 3'd4, kid_level == 3'd3});
      assert (!x_insert || is_less(x_data, root));
      assert (!(x_drop && !k_zero) || !is_less(x_data, root));
      assert (!(x_valid && full && heap_open && !root_moved) || x_less == is_less(x_data, root));
    end
  end

endmodule
