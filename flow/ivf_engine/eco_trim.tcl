source $::env(SCRIPTS_DIR)/load.tcl

# The hold sessions bound each chain by the setup slack at SS of its own pin
# (eco_hold.tcl), but two chains on one setup path, or chains of two modes,
# are not summed there. This session times setup at SS on the capture mode's
# constraints, as the slow session does, and takes the ECO's hold buffers
# out of each failing setup path, nearest the endpoint first, until the
# delay taken out covers the miss. Each buffer's delay is measured before
# any is taken out, and nothing is timed after, since the changed nets have
# no parasitics of their own.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 946 "The ECO's trim needs the slow corner alone, not $::env(CORNERS)."
}
if {$::env(SIGNOFF_MODE) ne "capture"} {
  utl::error FLW 947 "The ECO's trim reads the capture mode's constraints, not $::env(SIGNOFF_MODE)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_hold_[lindex $::env(ECO_MODES) end].odb
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
global_route -start_incremental
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_trim.spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_trim.spef
file delete $::env(RESULTS_DIR)/$::env(ECO_STEM)_trim.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_tns -digits 1

# TRIM
# The failing paths are read in full first, and the buffers' delays only
# after: a pin's arrival query can time the design again, which frees the
# path ends that find_timing_paths returned, and reading them after that
# stopped this session with a segmentation fault (top-eco-7).
set block [ord::get_db_block]
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set miss [expr {-[get_property $end slack]}]
  set buffers {}
  foreach point [lreverse [get_property $end points]] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match eco_hold_* $name]} {
      lappend buffers $name
    }
  }
  lappend failing [list $miss $buffers]
}

set chosen {}
set ends [llength $failing]
set uncovered 0
foreach item $failing {
  lassign $item miss buffers
  set taken 0.0
  foreach name $buffers {
    if {[lsearch -exact $chosen $name] < 0} {
      lappend chosen $name
    }
    if {![info exists buffer_delay($name)]} {
      set fall [expr {[get_property [get_pins $name/Y] arrival_max_fall] - [get_property [get_pins $name/A] arrival_max_fall]}]
      set rise [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set buffer_delay($name) [expr {max($fall, $rise)}]
    }
    set taken [expr {$taken + $buffer_delay($name)}]
    if {$taken >= $miss} {
      break
    }
  }
  if {$taken < $miss} {
    incr uncovered
  }
}

set removed 0
foreach name $chosen {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr removed
}
utl::info FLW 948 "ECO trim: $ends endpoints under 0 ps of setup at SS, $removed of the ECO's hold buffers taken out, $uncovered endpoints with fewer of them than their miss."

global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_trim.odb
