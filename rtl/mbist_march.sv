// March C- sequencer for one single-port SRAM.
module mbist_march #(
  parameter int DEPTH = 64,
  parameter int ADDR_W = 6,
  parameter int DATA_W = 256
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,        // a rise starts one run
  output logic              active,     // the collar gives the SRAM to the sequencer
  output logic              done,
  output logic              fail,
  output logic [ADDR_W-1:0] fail_addr,
  output logic              ce,
  output logic              we,
  output logic [ADDR_W-1:0] addr,
  output logic [DATA_W-1:0] wdata,
  input  logic [DATA_W-1:0] rdata
);

  localparam logic [ADDR_W-1:0] ADDR_LAST = ADDR_W'(DEPTH - 1);

  // MARCH ELEMENTS
  // The write value of each element is bit 0 of its number, and its reads expect the inverse.
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0W1_UP = 3'd1;
  localparam logic [2:0] R1W0_UP = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;

  logic              run_q;
  logic              start;
  logic [2:0]        element;
  logic [2:0]        next_element;
  logic              down;
  logic              next_down;
  logic              paired;           // a read and then a write at each address
  logic              address_done;
  logic              element_done;
  logic              last_operation;
  logic              check_q;          // read data is on rdata
  logic              expect_q;
  logic [ADDR_W-1:0] check_addr_q;
  logic              read_error;
  logic              mismatch_q;
  logic [ADDR_W-1:0] mismatch_addr_q;
  logic              final_read_q;
  logic              final_compare_q;

  // START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign start = run & ~run_q;

  // OPERATION SEQUENCE
  assign down = element == R0W1_DOWN || element == R1W0_DOWN;
  assign paired = element == R0W1_UP || element == R1W0_UP || down;
  assign address_done = ~paired | we;
  assign element_done = address_done & (down ? addr == '0 : addr == ADDR_LAST);
  assign last_operation = element_done & (element == R0_UP);
  assign next_element = element + 3'd1;
  assign next_down = next_element == R0W1_DOWN || next_element == R1W0_DOWN;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      element <= W0_UP;
      we <= 1'b0;
      addr <= '0;
    end else if (start) begin
      active <= 1'b1;
      element <= W0_UP;
      we <= 1'b1;
      addr <= '0;
    end else if (active && last_operation) begin
      active <= 1'b0;
    end else if (active && element_done) begin
      element <= next_element;
      we <= 1'b0;
      addr <= next_down ? ADDR_LAST : '0;
    end else if (active) begin
      we <= paired ? ~we : we;
      if (address_done)
        addr <= down ? addr - 1'b1 : addr + 1'b1;
    end
  end

  assign ce = active;
  assign wdata = {DATA_W{element[0]}};

  // READ CHECK
  // The compare is registered before the result update because the read data comes straight from the macro pins.
  assign read_error = expect_q ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
      check_addr_q <= '0;
      mismatch_q <= 1'b0;
      mismatch_addr_q <= '0;
      final_read_q <= 1'b0;
      final_compare_q <= 1'b0;
    end else begin
      check_q <= active & ~we;
      expect_q <= ~element[0];
      check_addr_q <= addr;
      mismatch_q <= check_q & read_error;
      mismatch_addr_q <= check_addr_q;
      final_read_q <= active & last_operation;
      final_compare_q <= final_read_q;
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_addr <= '0;
    end else begin
      if (final_compare_q)
        done <= 1'b1;
      if (mismatch_q && !fail) begin
        fail <= 1'b1;
        fail_addr <= mismatch_addr_q;
      end
    end
  end

endmodule
