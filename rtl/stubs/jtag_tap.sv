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

  input  logic [168:0] bist_status,     // 13 x {done, fail, addr[10:0]}, macro 0 in [12:0]
  input  logic         bist_done        // clk register: all 13 done
);
endmodule
