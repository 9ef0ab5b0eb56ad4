// Unsigned shift-add multiplier taking one multiplier bit a cycle.
module seq_multiply #(
  parameter int A_W = 21,
  parameter int B_W = 21
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,          // pulse, loads the multiplier
  input  logic [A_W-1:0]     multiplicand,   // held until busy falls
  input  logic [B_W-1:0]     multiplier,
  output logic               busy,
  output logic [A_W+B_W-1:0] product
);

  localparam int STEP_W = $clog2(B_W + 2);

  logic [STEP_W-1:0] steps_left;
  logic [A_W-1:0]    sum;            // upper part in carry-save form
  logic [A_W-1:0]    carry;
  logic [B_W-1:0]    low;            // multiplier bits, replaced by product bits
  logic [A_W-1:0]    addend;
  logic [A_W-1:0]    bit_sum;
  logic [A_W-1:0]    bit_carry;

  // The upper part stays in carry-save form, so a step costs one full-adder level.
  // One last step resolves it with a single carry-propagate add.
  assign addend = low[0] ? multiplicand : '0;
  assign bit_sum = sum ^ carry ^ addend;
  assign bit_carry = (sum & carry) | (sum & addend) | (carry & addend);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      sum <= '0;
      carry <= '0;
      low <= '0;
    end else if (start) begin
      steps_left <= STEP_W'(B_W + 1);
      sum <= '0;
      carry <= '0;
      low <= multiplier;
    end else if (steps_left > STEP_W'(1)) begin
      steps_left <= steps_left - 1'b1;
      sum <= {1'b0, bit_sum[A_W-1:1]};
      carry <= bit_carry;
      low <= {bit_sum[0], low[B_W-1:1]};
    end else if (steps_left == STEP_W'(1)) begin
      steps_left <= '0;
      sum <= sum + carry;
      carry <= '0;
    end
  end

  assign busy = steps_left != '0;
  assign product = {sum, low};

endmodule
