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
  localparam int COUNT [LEVELS + 1] = '{16, 11, 8, 6, 4, 3};

  // 16 TO 3 (P3)
  logic [LEVELS:0][15:0][DIST_W-1:0] level;

  always_comb begin
    level = '0;
    for (int lane = 0; lane < 16; lane++) begin
      level[0][lane] = DIST_W'(square[lane]);
    end
    for (int step = 0; step < LEVELS; step++) begin
      for (int group = 0; group < COUNT[step] / 3; group++) begin
        level[step + 1][2 * group] = level[step][3 * group] ^ level[step][3 * group + 1] ^ level[step][3 * group + 2];
        level[step + 1][2 * group + 1] = majority(level[step][3 * group], level[step][3 * group + 1], level[step][3 * group + 2]) << 1;
      end
      for (int rest = 0; rest < COUNT[step] % 3; rest++) begin
        level[step + 1][2 * (COUNT[step] / 3) + rest] = level[step][3 * (COUNT[step] / 3) + rest];
      end
    end
  end

  logic [2:0][DIST_W-1:0] partial;

  always_ff @(posedge clk) begin
    partial <= level[LEVELS][2:0];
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

  // COUNTER
  function automatic logic [DIST_W-1:0] majority(logic [DIST_W-1:0] a, logic [DIST_W-1:0] b, logic [DIST_W-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

endmodule
