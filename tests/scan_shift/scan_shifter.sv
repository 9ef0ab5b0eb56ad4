// Scan shift stimulus and check for every chain of a netlist.
module scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  // CHAIN TABLE
  logic [16:0] chain_entry [CHAINS];   // {inverting, length}
  int          length [CHAINS];
  logic        parity [CHAINS];
  int          errors [CHAINS];
  int          first_error [CHAINS];
  int          longest;
  int          total;
  int          failed;
  string       table_path;
  logic        expected;

  // An 8-bit marker {111, chain} first, then 0011 repeated.
  function automatic logic stream(int chain, int cycle);
    logic [7:0] marker;
    marker = {3'b111, chain[4:0]};
    if (cycle < 8) begin
      return marker[7 - cycle];
    end
    return (cycle % 4) >= 2;
  endfunction

  initial begin
    scan_in = '0;
    done = 1'b0;
    passed = 1'b0;
    failed = 0;
    longest = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    $readmemh(table_path, chain_entry);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_entry[c]) || chain_entry[c][15:0] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %s", c, table_path);
        $finish;
      end
      length[c] = chain_entry[c][15:0];
      parity[c] = chain_entry[c][16];
      errors[c] = 0;
      first_error[c] = -1;
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    total = longest + 40;

    wait (start);

    // SHIFT
    // Each cycle the outputs are compared and the next bits driven at the falling edge.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          expected = stream(c, cycle - length[c]) ^ parity[c];
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              first_error[c] = cycle;
            end
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream(c, cycle);
      end
    end

    // RESULTS
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("chain %0d length %0d inverting %0d PASS", c, length[c], parity[c]);
      end else begin
        $display("chain %0d length %0d inverting %0d FAIL: %0d of %0d bits wrong, first at shift cycle %0d",
                 c, length[c], parity[c], errors[c], total - length[c], first_error[c]);
        failed++;
      end
    end
    passed = failed == 0;
    done = 1'b1;
  end

endmodule
