// IEEE 1149.1 TAP with IDCODE, BYPASS, SCAN_MODE, MBIST_RUN and MBIST_STATUS.
module jtag_tap (
  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  input  logic         jtag_trst_n,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  output logic         test_mode,       // tck register, static while used
  output logic         bist_mode,       // tck register, synchronized on clk by the user

  input  logic [168:0] bist_status,     // 13 x {done, fail, addr[10:0]}, macro 0 in [12:0]; clk
                                        // registers, held from before bist_done rises until
                                        // bist_done_tck has fallen
  input  logic         bist_done,       // clk register: all 13 done
  output logic         bist_done_tck    // bist_done synchronized, returned to the clk side
);

  // TAP STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'ha;
  localparam logic [3:0] SHIFT_IR = 4'hb;
  localparam logic [3:0] EXIT1_IR = 4'hc;
  localparam logic [3:0] PAUSE_IR = 4'hd;
  localparam logic [3:0] EXIT2_IR = 4'he;
  localparam logic [3:0] UPDATE_IR = 4'hf;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  localparam logic [31:0] IDCODE = 32'h11F5C001;
  localparam int MACROS = 13;
  localparam int STATUS_BITS = 2 + 13 * MACROS;

  logic [3:0]             state;
  logic [3:0]             next_state;
  logic [3:0]             ir_shift;
  logic [3:0]             ir;
  logic                   select_idcode;
  logic                   select_status;
  logic [STATUS_BITS-1:0] dr;            // one shift register for every data register
  logic [STATUS_BITS-1:0] dr_capture;
  logic                   done_sync;
  logic                   any_fail;
  logic                   test_mode_q;
  logic                   bist_mode_q;
  logic                   tdo_q;
  logic                   tdo_en_q;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The TAP is reset asynchronously and is left out of the scan chains.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  // The shift registers are loaded in their capture state before every shift, so they have no reset.
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the test modes become current at the falling TCK edge in Update-IR, and
  // Test-Logic-Reset restores them at its falling edge, as IEEE 1149.1 asks, so a mode takes effect
  // with TCK stopped at 0 in Run-Test/Idle or Test-Logic-Reset. Each mode has its own register,
  // loaded from the shifted instruction, so test_mode and bist_mode do not glitch.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // TEST MODES
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      test_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      test_mode_q <= ir_shift == IR_SCAN_MODE;
      bist_mode_q <= ir_shift == IR_MBIST_RUN;
    end
  end

  // Case analysis is set on these buffer outputs.
  BUFx2_ASAP7_75t_R u_test_mode_buf (
    .A(test_mode_q),
    .Y(test_mode)
  );

  BUFx2_ASAP7_75t_R u_bist_mode_buf (
    .A(bist_mode_q),
    .Y(bist_mode)
  );

  // DATA REGISTERS
  // BYPASS enters at bit 0, IDCODE at bit 31 and MBIST_STATUS at the top bit. The bits above the
  // selected register shift along unused.
  sync_2ff u_done_sync (
    .clk(jtag_tck),
    .d(bist_done),
    .q(done_sync)
  );

  assign select_idcode = ir == IR_IDCODE;
  assign select_status = ir == IR_MBIST_STATUS;

  always_comb begin
    any_fail = 1'b0;
    for (int m = 0; m < MACROS; m++) begin
      any_fail = any_fail | bist_status[13 * m + 11];
    end
  end

  // The status is taken only with the synchronized done. The clk side holds it from before done
  // rises until it has seen this done fall, so every bit is stable when captured.
  assign bist_done_tck = done_sync;

  always_comb begin
    if (select_status && done_sync) begin
      dr_capture = {bist_status, any_fail, 1'b1};
    end else if (select_idcode) begin
      dr_capture = {{(STATUS_BITS - 32){1'b0}}, IDCODE};
    end else begin
      dr_capture = '0;
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      dr <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr <= {jtag_tdi, dr[STATUS_BITS-1:1]};
      dr[31] <= select_idcode ? jtag_tdi : dr[32];
      dr[0] <= select_idcode || select_status ? dr[1] : jtag_tdi;
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state == SHIFT_IR && ir_shift[0]) || (state == SHIFT_DR && dr[0]);
      tdo_en_q <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  assign jtag_tdo = tdo_q;
  assign jtag_tdo_en = tdo_en_q;

endmodule
