// Record layout, register map and error reporting shared by the testbench parts.
package ivf_tb_pkg;

  // CASE RECORDS
  localparam int REC_W = 568;
  localparam int CASE_DEPTH = 32768;
  typedef logic [REC_W-1:0] record_t;

  localparam logic [7:0] REC_CSR = 8'h01;     // field: address, data[31:0]: value
  localparam logic [7:0] REC_DIR = 8'h02;     // field: index, data[38:0]: {start, count}
  localparam logic [7:0] REC_HBM = 8'h03;     // field: beat address, data: beat
  localparam logic [7:0] REC_JOB = 8'h04;     // field[0]: qry_tlast, data[255:0]: beat
  localparam logic [7:0] REC_DSC = 8'h05;     // data[38:0]: descriptor
  localparam logic [7:0] REC_RES = 8'h06;     // field[0]: res_tlast, data[127:0]: beat
  localparam logic [7:0] REC_EVENT = 8'h07;   // data[7:0]: EVENT bits the job sets
  localparam logic [7:0] REC_TLAST = 8'h08;   // field: beats to move chn_tlast by, data[38:0]: descriptor
  localparam logic [7:0] REC_NO_TLAST = 8'h09; // data[38:0]: descriptor served without chn_tlast
  localparam logic [7:0] REC_END = 8'hFF;

  function automatic logic [7:0] rec_kind(record_t r);
    return r[567:560];
  endfunction

  function automatic logic [7:0] rec_case(record_t r);
    return r[559:552];
  endfunction

  function automatic logic [7:0] rec_job(record_t r);
    return r[551:544];
  endfunction

  function automatic logic [31:0] rec_field(record_t r);
    return r[543:512];
  endfunction

  function automatic logic [511:0] rec_data(record_t r);
    return r[511:0];
  endfunction

  // REGISTER MAP
  localparam logic [11:0] CSR_ID = 12'h000;
  localparam logic [11:0] CSR_STATUS = 12'h004;
  localparam logic [11:0] CSR_EVENT = 12'h008;
  localparam logic [11:0] CSR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CSR_CENT_START = 12'h010;
  localparam logic [11:0] CSR_CENT_COUNT = 12'h014;
  localparam logic [11:0] CSR_DIR_INDEX = 12'h018;
  localparam logic [11:0] CSR_DIR_START = 12'h01C;
  localparam logic [11:0] CSR_DIR_COUNT = 12'h020;
  localparam logic [11:0] CSR_DIR_READ_START = 12'h024;
  localparam logic [11:0] CSR_DIR_READ_COUNT = 12'h028;
  localparam logic [11:0] CSR_JOBS_DONE = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h1F5C_0001;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_001E;
  localparam logic [31:0] STATUS_FRAMED = 32'h0000_0100;

  // EVENT BITS
  localparam int EV_JOB_DONE = 0;
  localparam int EV_TLAST = 1;
  localparam int EV_RANGE = 2;
  localparam int EV_CENT_RANGE = 3;
  localparam int EV_JOB_LENGTH = 4;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_RUN = 4'b0101;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h11F5_C001;
  localparam int MBIST_STATUS_BITS = 2 + 13 * 13;
  localparam int MACROS = 13;

  // ERRORS
  int errors = 0;
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // Data buses carry a fresh random value whenever their valid falls, so
  // that nothing may be taken from them without a handshake.
  function automatic logic [511:0] random_bits();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int percent_roll(int percent);
    return (int'($urandom_range(99)) < percent) ? 1 : 0;
  endfunction

endpackage
