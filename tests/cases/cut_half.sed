# A wrong form of the functional modes' hold cut, for make cut-check-bad:
# the cut names only the lockup latches whose chain number begins with 1, so
# the other crossings keep their hold paths. flow/check_cut.tcl must fail it
# on crossings.
/set_false_path -hold -from \[get_clocks lite_clk\]/s/scan_lockup_\*\/Q/scan_lockup_1*\/Q/
