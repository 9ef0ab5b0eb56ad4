// Sum of one query's 16 lane squares, accumulated over the eight vector beats in carry-save form.
module adder_tree
  import ivf_pkg::*;
(
  input  logic                  clk,
  input  logic [15:0][15:0]     square,       // P2
  input  logic                  vector_p3,
  input  logic                  start_p3,
  output logic [DIST_W-1:0]     dist_sum,     // P4, distance = dist_sum + dist_carry
  output logic [DIST_W-1:0]     dist_carry
);

  // Every stage here uses 3:2 counters only. A carry-propagate adder over four
  // operands does not fit the cycle in ASAP7 at SS, so the distance is resolved
  // once, at P5. All vectors are non-negative and their total is below 2^23, so
  // no counter ever carries out of the top bit. Bits above 19 of the tree are
  // constant zero and are removed by synthesis.
  localparam int LEVELS = 5;

  // 16 TO 3 (P3)
  for (genvar step = 0; step <= LEVELS; step++) begin : g_level
    logic [count(step)-1:0][DIST_W-1:0] operand;

    if (step == 0) begin : g_input
      for (genvar lane = 0; lane < 16; lane++) begin : g_lane
        assign operand[lane] = DIST_W'(square[lane]);
      end
    end else begin : g_counter
      localparam int GROUPS = count(step - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        assign operand[2 * group] = g_level[step - 1].operand[3 * group] ^ g_level[step - 1].operand[3 * group + 1] ^ g_level[step - 1].operand[3 * group + 2];
        assign operand[2 * group + 1] = majority(g_level[step - 1].operand[3 * group], g_level[step - 1].operand[3 * group + 1], g_level[step - 1].operand[3 * group + 2]) << 1;
      end
      for (genvar rest = 0; rest < count(step - 1) % 3; rest++) begin : g_rest
        assign operand[2 * GROUPS + rest] = g_level[step - 1].operand[3 * GROUPS + rest];
      end
    end
  end

  logic [2:0][DIST_W-1:0] partial;

  always_ff @(posedge clk) begin
    partial <= g_level[LEVELS].operand;
  end

  // ACCUMULATE (P4)
  // The three partials are compressed first, while beat 1 clears the old sum.
  // Every entry starts with beat 1, so the sum needs no reset.
  logic [DIST_W-1:0] base_sum;
  logic [DIST_W-1:0] base_carry;
  logic [DIST_W-1:0] first_sum;
  logic [DIST_W-1:0] first_carry;
  logic [DIST_W-1:0] second_sum;
  logic [DIST_W-1:0] second_carry;

  assign base_sum = start_p3 ? '0 : dist_sum;
  assign base_carry = start_p3 ? '0 : dist_carry;
  assign first_sum = partial[0] ^ partial[1] ^ partial[2];
  assign first_carry = majority(partial[0], partial[1], partial[2]) << 1;
  assign second_sum = first_sum ^ first_carry ^ base_sum;
  assign second_carry = majority(first_sum, first_carry, base_sum) << 1;

  always_ff @(posedge clk) begin
    if (vector_p3) begin
      dist_sum <= second_sum ^ second_carry ^ base_carry;
      dist_carry <= majority(second_sum, second_carry, base_carry) << 1;
    end
  end

  // TREE SIZE
  // operands at each level
  function automatic int count(int step);
    int operands;
    operands = 16;
    for (int i = 0; i < step; i++) begin
      operands = 2 * (operands / 3) + operands % 3;
    end
    return operands;
  endfunction

  // COUNTER
  function automatic logic [DIST_W-1:0] majority(logic [DIST_W-1:0] a, logic [DIST_W-1:0] b, logic [DIST_W-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
