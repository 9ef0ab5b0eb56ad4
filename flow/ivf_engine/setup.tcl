source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19.
set_wire_rc -clock -layer M5

# write_sdc drops derates, so every stage takes them again from the
# constraints.
set constraints [open $::env(CONSTRAINTS_SDC)]
foreach line [split [read $constraints] \n] {
  if {[string match "set_timing_derate *" $line]} {
    eval $line
  }
}
close $constraints
