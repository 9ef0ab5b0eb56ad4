source $::env(SCRIPTS_DIR)/load.tcl

load_design $::env(ECO_STEM)_trim.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ROUTING
# Each ECO session began with global_route -start_incremental, which in a
# new session routes the whole die again, so the guides in the database are
# the last session's and no longer those that the old wires follow. On such
# a database (top-eco-4) the router reported 12,972 nets whose guides miss a
# pin, 90 broken nets after its first pass, and then stopped with a
# segmentation fault. The installed router reworks every net of the die in
# any case (top-eco-1), so every signal and clock wire is taken off here,
# the design is routed globally afresh as the hold trim does before the
# flow's own detailed route, and the router then routes every net from
# those guides.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
utl::info FLW 968 "ECO route: wires of $nets nets taken off."

# SLEW BEFORE THE ROUTE
# The slow session repairs on the capture mode's constraints, where scan_en
# is held by case analysis, and the first round's fresh route left the
# scan_en tree's nets into u_link1 at 360 ps against the 320 ps limit. So
# slew and capacitance are repaired once more here, on placement estimates
# and the flow's constraints, where scan_en is free, with the ECO's margins.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
detailed_placement
global_connect
check_placement -verbose

# Pin access as the flow's global route step computes it: the first round's
# route, without it, left 56,138 V1 vias that M2 does not enclose by the
# kit's 5 nm (V1.M2.EN.2 in sign-off's deck), which the router did not count.
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

# The detailed route runs in a session of its own on this database
# (eco_droute.tcl), as the flow runs it after its global route step.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_grt.odb
