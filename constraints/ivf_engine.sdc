# Sign-off sets SIGNOFF_MODE to func, shift, capture or bist. The flow reads
# this file without it and gets the functional clocks with scan_en, test_mode
# and bist_mode free, so that shift paths are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "ivf_engine.sdc: unknown mode $mode"
}

# CORE CLOCK
set period [expr {$mode eq "shift" ? 5000.0 : 833.3}]
create_clock -name clk -period $period [get_ports clk]

# AXI4-LITE CLOCK
# The divided clock is defined on the divider's buffer, because the tree
# builder fails on a clock at the flop's own output, and the test mux after
# it is part of its tree. In shift and capture the mux passes clk instead,
# so lite_clk exists in the other modes only.
if {$mode in {func bist}} {
  # clk divided by 2 at the root of the AXI4-Lite tree
  create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_pins u_csr/u_div/u_clkbuf/Y]
}

# In the flow the mux select is free. A combinational copy of the divided
# clock at the mux output keeps clk off the AXI4-Lite registers until the
# tree is built. Then clk is added there as a second clock, exclusive with
# the first, so that shift paths through those registers get hold repair.
# The tree builder stops on two clocks at one pin, hence the order.
if {$mode eq "flow"} {
  # clk divided by 2 at the divider's buffer
  create_generated_clock -name lite_clk_div -source [get_ports clk] -divide_by 2 [get_pins u_csr/u_div/u_clkbuf/Y]
  # the divided clock through the test mux
  create_generated_clock -name lite_clk -combinational -source [get_pins u_csr/u_div/u_clkbuf/Y] -master_clock lite_clk_div [get_pins u_csr/u_mux/u_out/Y]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    # clk through the test mux, as in shift and capture
    create_generated_clock -name lite_clk_test -combinational -source [get_ports clk] -master_clock clk -add [get_pins u_csr/u_mux/u_out/Y]
    # the mux passes one of the two at a time
    set_clock_groups -physically_exclusive -group [get_clocks lite_clk] -group [get_clocks lite_clk_test]
  }
}

# TAP CLOCK
create_clock -name tck -period 40000.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODES
# test_mode and bist_mode are held by the TAP's instruction for the whole mode
# (SCAN_MODE, MBIST_RUN), and scan_en by the tester.
set test_mode [get_pins u_tap/u_test_mode_buf/Y]
set bist_mode [get_pins u_tap/u_bist_mode_buf/Y]
if {$mode eq "func"} {
  set_case_analysis 0 $test_mode           ;# no SCAN_MODE
  set_case_analysis 0 $bist_mode           ;# no MBIST_RUN
  set_case_analysis 0 [get_ports scan_en]  ;# scan flops take D
}
if {$mode eq "shift"} {
  set_case_analysis 1 $test_mode               ;# SCAN_MODE: clk on every scanned register
  set_case_analysis 0 $bist_mode               ;# no MBIST_RUN
  set_case_analysis 1 [get_ports rst_n]        ;# held inactive by the tester
  set_case_analysis 1 [get_ports lite_rst_n]   ;# held inactive by the tester
}
if {$mode eq "capture"} {
  set_case_analysis 1 $test_mode               ;# SCAN_MODE: clk on every scanned register
  set_case_analysis 0 $bist_mode               ;# no MBIST_RUN
  set_case_analysis 0 [get_ports scan_en]      ;# capture cycle takes D
  set_case_analysis 1 [get_ports rst_n]        ;# held inactive by the tester
  set_case_analysis 1 [get_ports lite_rst_n]   ;# held inactive by the tester
}
if {$mode eq "bist"} {
  set_case_analysis 0 $test_mode           ;# no SCAN_MODE
  set_case_analysis 1 $bist_mode           ;# MBIST_RUN
  set_case_analysis 0 [get_ports scan_en]  ;# scan flops take D
}

# In shift, SE is held on the scan flops rather than on scan_en, which also
# drives every clock gate's SE and the partitions' scan_en pins. OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1, so the
# registers behind the gates would go untimed. The scan flops exist once the
# flow has swapped them in.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {$mode eq "shift" && [llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] ;# scan flops take SI
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, once the tree
# is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

proc port_budget {reference delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}

set chn_in {chn_tdata* chn_tvalid chn_tlast chn_idle}
set dsc_in {dsc_ready}
set dsc_out {dsc_data* dsc_valid}
set noc_in {qry_tdata* qry_tvalid qry_tlast res_tready}
set noc_out {qry_tready res_tdata* res_tvalid res_tlast}
set lite_in {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}
set lite_out {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid csr_irq}
set tap_in {jtag_tms jtag_tdi}
set tap_out {jtag_tdo jtag_tdo_en}
set scan_in {scan_in* scan_en}
set scan_out {scan_out*}

# 40% of the TAP clock in every mode
port_budget $tap 16000 $tap_in $tap_out

# every core port takes 40% of the 5 ns shift cycle
if {$mode eq "shift"} {
  set shift_in [concat $chn_in $dsc_in $noc_in $lite_in $scan_in]
  set shift_out [concat chn_tready $dsc_out $noc_out $lite_out csr_phase $scan_out]
  port_budget $core 2000 $shift_in $shift_out
}

if {$mode ne "shift"} {
  port_budget $core 333 $chn_in chn_tready
  port_budget $core 375 $dsc_in $dsc_out
  port_budget $core 458 $noc_in $noc_out

  # csr_phase is sampled on every core edge, so it has half a core period
  port_budget $core 417 {} csr_phase

  # 40% of the core period for scan ports
  port_budget $core 333 $scan_in $scan_out
}

# AXI4-Lite takes half of lite_clk, or 40% of clk when the test mux passes clk
if {$mode eq "capture"} {
  port_budget $core 333 $lite_in $lite_out
}
if {$mode in {flow func bist}} {
  port_budget [at_mean_arrival lite_clk] 833 $lite_in $lite_out
}

# RESETS
# rst_n and lite_rst_n are asynchronous pins into two-register synchronizers,
# and jtag_trst_n clears the TAP asynchronously. Each is bounded to one core
# period without a hold check. In the flow, where the synchronizers' test
# bypass is live, the pins reach every register, so they get the 5 ns of a
# shift cycle there. The tester holds them in both test modes.
set reset_bound [expr {$mode eq "flow" ? 5000 : $period}]
if {$mode in {flow func bist}} {
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}] ;# into the first synchronizer stage
  set_false_path -hold -from [get_ports {rst_n lite_rst_n}]                                ;# asynchronous pins
}
set_max_delay $period -ignore_clock_latency -from [get_ports jtag_trst_n] ;# asynchronous clear of the TAP
set_false_path -hold -from [get_ports jtag_trst_n]                          ;# asynchronous pin

# CROSSINGS
# tck is asynchronous to the core. Its crossings are bounded to one core
# period with no hold check, rather than cut by clock groups.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] ;# BIST results and the done synchronizer
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]                          ;# asynchronous clocks
set ack_sync [get_pins u_bist_ack_sync/stage0_q*/D]
set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to $ack_sync ;# the TAP's done returned as the handshake's acknowledgement
set_false_path -hold -from [get_clocks tck] -to $ack_sync                        ;# asynchronous clocks

# SCAN CROSSINGS IN THE FUNCTIONAL MODES
# In func and bist test_mode and scan_en are low, so no chain shifts. The
# kit's scan flop checks SI whatever SE is, so the chain segments that cross
# from the AXI4-Lite registers to the core registers through lockup latches
# are timed for hold as half-cycle paths from lite_clk to clk, which they
# never are: they carry data only in shift, where the test mux passes clk
# to the AXI4-Lite registers and lite_clk does not exist, and the engine
# testbench asserts that scan_en stays low in every functional run. In
# top-signoff-5 they held the worst hold at FF in func and bist (-70.5 ps at
# the SI pin of u_expand/u_mul_total/sum[15]). The exception takes only the
# hold check, and only on paths that a lockup latch on lite_clk launches
# into clk. An earlier form also cut clk to lite_clk through every SI pin,
# which matched only scan_in ports into AXI4-Lite registers, where a clocked
# port keeps its hold check (top-signoff-9).
# The lockup latches exist only once the flow has stitched the chains, so a
# netlist before that takes no exception.
if {$mode in {func bist} && [llength [get_cells -quiet scan_lockup_*]]} {
  set_false_path -hold -from [get_clocks lite_clk] -through [get_pins scan_lockup_*/Q] -to [get_clocks clk] ;# lite_clk stops in shift
}

# FLOW ONLY
# test_mode and bist_mode change only when the TAP updates its instruction.
# Sign-off holds them and scan_en by case analysis (in shift at the scan
# flops' SE pins), so the flow bounds their paths by the 5 ns shift cycle
# rather than buffer their trees for 833 ps.
if {$mode eq "flow"} {
  set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk lite_clk*}] ;# test_mode and bist_mode
  set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk lite_clk*}]                       ;# asynchronous clocks

  # The tester changes scan_en at least 5 ns before the next rising clk
  # edge. scan_en_check asserts it in both scan shift testbenches, and the
  # engine testbench asserts that scan_en stays low in every functional run.
  set_max_delay 5000 -from [get_ports scan_en] ;# scan_en_check

  # A scan input (a flop's SI or a partition's scan_in) is read only while
  # scan_en is high, and scan_en_check asserts that every clk edge with
  # scan_en high comes at least 5 ns after the one before it, so these paths
  # have six core cycles. The flow leaves scan_en free so that they get hold
  # repair. Both counts are in periods of the capturing clock, so the hold
  # check stays on the launching edge between clk and lite_clk too.
  set scan_inputs [concat [get_pins -hierarchical -filter "lib_pin_name == SI"] [get_pins u_part*/scan_in*]]
  set_multicycle_path 6 -setup -end -to $scan_inputs ;# scan_en_check
  set_multicycle_path 5 -hold -end -to $scan_inputs  ;# keeps the hold edge

  # Shift clocks the AXI4-Lite registers and their lockup latches with clk
  # through the test mux, which lite_clk_test stands for once the tree is
  # built. The divided clock reaches them only with test_mode low, where the
  # engine testbench asserts that scan_en stays low, so its scan paths are
  # cut. Otherwise a latch that opens on lite_clk's falling edge is held
  # against the very core edge that the next segment captures on.
  set_false_path -from [get_clocks lite_clk] -to $scan_inputs                     ;# lite_clk stops in shift
  set_false_path -from [get_clocks clk] -through $scan_inputs -to [get_clocks lite_clk] ;# lite_clk stops in shift

  # The core reset synchronizer's output passes its bypass only with
  # test_mode low (the B term), and the AXI4-Lite bypass passes its input
  # only with test_mode high (the A term). Both selects are the TAP's one
  # test_mode bit, so no path runs through both. Timed, it looked like a
  # half-cycle path into every AXI4-Lite register. The pins are named by
  # term, because repair swaps the pins within one.
  set_false_path -through [get_pins u_rst_sync/u_bypass/B*] -through [get_pins u_csr/u_lite_rst_sync/u_bypass/A*] ;# selects exclude each other
}
