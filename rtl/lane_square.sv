// Square of one lane's 8-bit magnitude.
module lane_square (
  input  logic [7:0]  magnitude,
  output logic [15:0] square
);

  // PARTIAL PRODUCTS
  // Squaring folds each pair of bits into one product at twice the weight, so
  // the array holds 36 product bits instead of the 64 of a multiplier. It maps
  // shorter and smaller than a plain * in this kit.
  logic [7:0][15:0] row;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row[i] = 16'(magnitude[i]) << (2 * i);
      for (int j = i + 1; j < 8; j++) begin
        row[i] = row[i] | (16'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
  end

  // ROW SUM
  assign square = row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7];

endmodule
