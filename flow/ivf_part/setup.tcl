source $::env(PLATFORM_DIR)/setRC.tcl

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
