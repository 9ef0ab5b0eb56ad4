// TAP driver with its own 40 ns TCK and a model of the controller state.
module jtag_driver
  import ivf_tb_pkg::*;
(
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  output logic jtag_trst_n,
  input  logic jtag_tdo,
  input  logic jtag_tdo_en
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit state_known;
  bit checks_on;
  bit abort;
  bit tck_stop;                 // park TCK after its next falling edge
  bit tck_parked;

  // TRST falls just after time 0, so that the simulator applies the TAP's
  // asynchronous reset whatever its start state. From a start of 0 it would
  // see no edge, and the registers on falling TCK edges would keep their
  // start values until the first falling edge.
  initial begin
    jtag_tck = 1'b0;
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    jtag_trst_n = 1'b1;
    #1ps jtag_trst_n = 1'b0;
  end

  initial begin
    state = TEST_LOGIC_RESET;
    state_known = 0;
    checks_on = 0;
    abort = 0;
    tck_stop = 0;
    tck_parked = 0;
  end

  // TCK
  // Started off the core clock's grid, since the two are asynchronous. A
  // parked TCK rises again half a period after it is started.
  initial begin
    #(3.7ns);
    forever begin
      #(20ns) jtag_tck = 1'b1;
      #(20ns) jtag_tck = 1'b0;
      if (tck_stop) begin
        tck_parked = 1;
        wait (!tck_stop);
        tck_parked = 0;
      end
    end
  end

  task automatic park_tck();
    tck_stop = 1;
    wait (tck_parked);
  endtask

  task automatic start_tck();
    tck_stop = 0;
    wait (!tck_parked);
  endtask

  // CONTROLLER MODEL
  function automatic tap_state_t next_state(tap_state_t current, logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // jtag_tdo_en changes on the falling edge, so at a rising edge it shows the current state.
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
      state_known <= 1;
    end else begin
      if (checks_on && state_known && jtag_tdo_en !== (state == SHIFT_DR || state == SHIFT_IR))
        fail($sformatf("jtag_tdo_en is %b in TAP state %s", jtag_tdo_en, state.name()));
      state <= next_state(state, jtag_tms);
    end
  end

  // SEQUENCES
  // A step on a parked TCK sets TMS and TDI before starting it, so the first
  // rising edge already takes them.
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    if (tck_parked) begin
      jtag_tms <= tms;
      jtag_tdi <= tdi;
      start_tck();
    end else begin
      @(negedge jtag_tck);
      jtag_tms <= tms;
      jtag_tdi <= tdi;
    end
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic idle(input int cycles);
    logic tdo;
    repeat (cycles)
      step(1'b0, 1'b0, tdo);
  endtask

  task automatic reset_by_tms();
    logic tdo;
    repeat (5)
      step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle into Shift-DR, and out of it by TMS alone into Test-Logic-Reset.
  task automatic reset_from_shift_dr();
    logic tdo;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    repeat (5)
      step(1'b1, 1'b0, tdo);
  endtask

  // TMS is high whenever TRST is released, as IEEE 1149.1 asks.
  task automatic set_trst(input logic value);
    if (value) begin
      jtag_tms = 1'b1;
    end
    jtag_trst_n = value;
  endtask

  task automatic pulse_trst(input real length_ns);
    jtag_trst_n = 1'b0;
    #(length_ns * 1ns);
    jtag_tms = 1'b1;
    jtag_trst_n = 1'b1;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle, shifting LSB first. A pause
  // after bit pause_after goes through Exit1, Pause and Exit2 and back to Shift.
  task automatic shift_ir(input logic [3:0] instruction, input int pause_after, output logic [3:0] captured);
    logic tdo;
    captured = '0;
    step(1'b1, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_after, instruction[i], tdo);
      captured[i] = tdo;
      if (i == pause_after && i < 3)
        pause();
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic shift_dr(input logic [255:0] data_in, input int length, input int pause_after,
                          output logic [255:0] data_out);
    logic tdo;
    data_out = '0;
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      if (abort)
        return;
      step(i == length - 1 || i == pause_after, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after && i < length - 1)
        pause();
    end
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  // From Exit1 through Pause and Exit2 back to Shift, of either register.
  task automatic pause();
    logic tdo;
    step(1'b0, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, -1, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic check_idcode(input string when, input int pause_after = -1);
    logic [255:0] data_out;
    shift_dr('0, 32, pause_after, data_out);
    if (data_out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, data_out[31:0], IDCODE_VALUE));
  endtask

  // One bit of delay and a captured 0 mark the bypass register.
  task automatic check_bypass(input string when);
    logic [255:0] data_in;
    logic [255:0] data_out;
    data_in = {8{32'hC3A5_96E1}};
    shift_dr(data_in, 40, -1, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== data_in[38:0])
      fail($sformatf("%s: the data register is not a 1-bit bypass (in %h, out %h)",
                     when, data_in[39:0], data_out[39:0]));
  endtask

endmodule
