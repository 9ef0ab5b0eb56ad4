source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_4_eco_hold_[lindex $::env(ECO_MODES) end].odb 5_route.sdc
set_propagated_clock [all_clocks]

# ROUTING
# The ECO sessions took the wires off every net that they changed, and the
# detailed router connects those again from their new global routes. Note
# that the installed router still runs its first pass over every net of the
# die: in top-eco-1 it took 9 minutes for pin access and stood at 30% of
# that pass with 1.2 million violations after another 15 minutes at three
# threads, in 29 GB.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 963 "The ECO left nets unrouted."
}

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_route.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_route.spef
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
