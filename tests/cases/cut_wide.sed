# A wrong form of the functional modes' hold cut, for make cut-check-bad:
# the earlier form, which also cut clk to lite_clk through every scan input
# and so matched the scan_in ports' paths into the AXI4-Lite registers.
# flow/check_cut.tcl must fail it on launch.
/set_false_path -hold -from \[get_clocks lite_clk\] -through \[get_pins scan_lockup_\*\/Q\]/c\
  set scan_inputs [concat [get_pins -quiet -hierarchical -filter "lib_pin_name == SI"] [get_pins -quiet u_part*/scan_in*]]\
  set_false_path -hold -from [get_clocks lite_clk] -through $scan_inputs -to [get_clocks clk]\
  set_false_path -hold -from [get_clocks clk] -through $scan_inputs -to [get_clocks lite_clk]
