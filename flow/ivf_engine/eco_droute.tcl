source $::env(SCRIPTS_DIR)/load.tcl

# The ECO's detailed route, in a session of its own on the database of its
# global route (eco_route.tcl), with the flow's own arguments, as the flow's
# detail_route.tcl runs it. The earlier routes of this stage lost the
# router's patch rectangles, and with them the M2 end enclosure of V1 vias
# stacked under V2 vias (56,138 V1.M2.EN.2 failures in sign-off's DRC of
# top-eco-5), because the database was written after an extraction (see
# RESULT below). A route in a session of its own that wrote its layout
# before any extraction (top-eco-drt-1) kept 143,887 patches, as the release's
# 142,275.
load_design $::env(ECO_STEM)_grt.odb 5_route.sdc
set_propagated_clock [all_clocks]

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log {*}$route_args -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "The ECO left nets unrouted."
}

# FILLERS
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
# The database is written before the extraction: extract_parasitics orders
# every net's wire again and drops the router's patch rectangles. On the
# release database (top-eco-rcx-1) it left 1,132 of 142,275 patches and
# 68,567 V1 vias stacked under V2 vias without their M2 end enclosure,
# which is the V1.M2.EN.2 class that failed sign-off's DRC on the ECO's
# earlier routes, all of which were written after an extraction.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_route.spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_route.spef
file delete $::env(RESULTS_DIR)/$::env(ECO_STEM)_route.spef
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
