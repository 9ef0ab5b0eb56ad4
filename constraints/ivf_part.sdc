# Sign-off sets SIGNOFF_MODE. The flow reads this file without it and gets the
# functional clock with scan_en and test_mode free, so that shift paths are
# timed for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
  error "ivf_part.sdc: unknown mode $mode"
}

# CLOCK
# The partition has no clock source of its own: clk arrives from the top's
# tree at the partition's south edge.
set period [expr {$mode eq "shift" ? 5000.0 : 833.3}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODES
# test_mode and scan_en come from the top, where the TAP and the scan_en pin
# hold them for the whole mode.
if {$mode in {func bist}} {
  set_case_analysis 0 [get_ports test_mode] ;# TAP outside SCAN_MODE
  set_case_analysis 0 [get_ports scan_en]   ;# scan flops take D
}
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode] ;# TAP in SCAN_MODE
}
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode] ;# TAP in SCAN_MODE
  set_case_analysis 0 [get_ports scan_en]   ;# capture cycle takes D
}

# In shift, SE is held on the scan flops rather than on scan_en, which also
# drives every clock gate's SE. OpenSTA passes no clock edge through a clock
# gate whose SE is held at 1, so the registers behind the gates would go
# untimed. The scan flops exist once the flow has swapped them in.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {$mode eq "shift" && [llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] ;# scan flops take SI
}

# DRIVERS AND LOADS
# The timing views are written from the flow's reading of this file, which
# sets no driving cell, because a driver on clk would be counted into every
# arc of a view. Sign-off gets the top's buffer on every input.
if {$mode ne "flow"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# BOUNDARY
# Every input is registered at the south edge and every output leaves a
# register, and the wire between the levels is the top's. The top takes 60%
# of the period for its register, its wire and the pin: 500 ps of 833.3 ps,
# and 3000 ps of the 5 ns shift cycle. The partition keeps the other 40%
# (333 ps) for the port buffer, its own wire and setup, or for clock-to-Q
# and the wire to the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 3000 : 500}]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# FLOW ONLY
# The tester changes scan_en at least 5 ns before the next rising clk edge,
# which scan_en_check asserts in both scan shift testbenches, so the flow
# gives it the six core cycles of a shift cycle rather than buffer its tree
# for 833 ps. Sign-off holds scan_en by case analysis, in shift at the scan
# flops' SE pins, where the clock gates' SE pins keep their checks.
if {$mode eq "flow"} {
  set_multicycle_path 6 -setup -from [get_ports scan_en] ;# scan_en_check
  set_multicycle_path 5 -hold -from [get_ports scan_en]  ;# keeps the hold edge
}
