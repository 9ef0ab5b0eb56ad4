source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD
# The routed database of the base run, with the constraints as the tree stage
# read them.
read_db $::env(ECO_SOURCE)/5_route.odb
read_sdc $::env(ECO_SOURCE)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# EXTRACTION
# One set of rules serves both corners.
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_eco {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

define_process_corner -ext_model_index 0 X
extract_both $::env(RESULTS_DIR)/5_4_eco_in.spef
report_eco before

# CELLS BEFORE REPAIR
# Every cell that repair adds, resizes or moves has the wires of its nets
# taken off, so that the router connects them again.
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Slew and capacitance first, since global routing ran without repair. The
# detailed placer may search far, because repair puts long-wire buffers on
# the net's route, which can cross a macro.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes $::env(ECO_MAX_PASSES) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement -max_displacement {200 100}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
utl::info FLW 951 "ECO: $changed cells added, resized or moved."

global_route -end_incremental
global_connect

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
extract_both $::env(RESULTS_DIR)/5_4_eco_out.spef
report_eco after
write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_SOURCE)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
