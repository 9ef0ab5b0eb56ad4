module fakeram7_2048x39
(
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam int DEPTH = 2048;
  localparam int WIDTH = 39;

  logic [WIDTH-1:0] mem [DEPTH];
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic logic [WIDTH-1:0] with_fault(logic [WIDTH-1:0] word, int address);
    logic [WIDTH-1:0] result;
    result = word;
    if (ram_fault_pkg::fault_hit(instance_name, address, WIDTH))
      result[ram_fault_pkg::fault_bit] = ram_fault_pkg::fault_value;
    return result;
  endfunction

  // ACCESS
  // An unknown enable, write enable or address corrupts what the access could have touched, so X reaches the reader.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in)) begin
        rd_out <= 'x;
        if (we_in !== 1'b0 && $isunknown(addr_in)) begin
          for (int i = 0; i < DEPTH; i++)
            mem[i] <= 'x;
        end else if (we_in !== 1'b0) begin
          mem[addr_in] <= 'x;
        end
      end else begin
        rd_out <= with_fault(mem[addr_in], int'(addr_in));
        if (we_in)
          mem[addr_in] <= with_fault(wd_in, int'(addr_in));
      end
    end
  end

endmodule
