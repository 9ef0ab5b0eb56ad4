source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/lib/pin_slack.tcl
source $::env(PROJECT_FLOW)/lib/util.tcl

# Slew, capacitance and setup are repaired on the routed top with the slow
# corner alone, and hold follows in a session of its own with the fast
# corner alone (eco_hold.tcl). With both corners loaded the divided and muxed
# clocks take the slow corner's latency at the fast corner too, and hold
# repair then chases misses that sign-off does not see.
#
# Setup is repaired on the constraints of sign-off's capture mode, which
# times every path that func and bist time, in one core cycle: the
# AXI4-Lite registers take clk there, and the scan inputs of the partitions
# behind the lockup latches, which the flow's constraints give six cycles,
# are half-cycle paths (7 misses in func at release-1, worst -32.7 ps at
# u_part1/scan_in[6]). The flow's constraints also carry a set_max_delay
# from jtag_tdi that sign-off does not (-15.7 ns), on which the repair spent
# its passes.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 952 "The ECO's slew and setup repair needs the slow corner alone, not $::env(CORNERS)."
}
if {$::env(SIGNOFF_MODE) ne "capture"} {
  utl::error FLW 967 "The ECO's setup repair reads the capture mode's constraints, not $::env(SIGNOFF_MODE)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_clock.odb
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# Setup is sized first on the extraction alone. Sizing keeps every net's
# pins, and with no estimates in the session a resized cell's nets keep
# their extracted parasitics. With estimates, a resized cell's nets were
# estimated again, and nets routed round the SRAMs lost half their wire: in
# top-eco-15 the repair read its first 9 resized cells as taking the worst
# slack from -161.1 to -27.1 ps, while sign-off read -63.9 ps in the heaps
# (top-signoff-15). Slew and capacitance are repaired after it, on
# placement estimates with the extraction over them, since the new buffers'
# nets have none. Estimates from global routes stopped repair with RSZ-0074
# on nets whose routed guides miss a pin (12 in top-final-9).
remove_fillers
global_route -start_incremental
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.spef
write_spef $spef
read_spef $spef

# CONSTRAINTS
# Read after the parasitics, as sign-off does, since the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# CELLS BEFORE REPAIR
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_layout $inst]
}

# REPAIR
# Setup is repaired by sizing alone, since new buffers on the failing paths
# would need room and routes of their own.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_MAX_PASSES) \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
report_tns -digits 1
report_worst_slack -max -digits 1
estimate_parasitics -placement
read_spef $spef
file delete $spef
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# LONG NETS
# The resizer buffers a net by its Steiner tree on the layer estimates, and
# on a net whose route is longer or lower than that tree it finds no place
# for a buffer: 7 pins stayed over the limit after it in top-eco-17, and 17
# were over at sign-off. A net whose slew at a load is still over repair's
# own target is repaired again with a wire length limit of half its span
# from the driver. The new buffers are sized for slew, which cost 60 ps of
# setup on one heap path in top-signoff-18, so they alone are then sized
# again for setup, with every other cell held. That sizing reads the new
# nets on estimates, and in rebuild-1 the routed wire after a split's last
# buffer on a heap path took the worst slack from -19.5 ps in the session to
# -93.7 ps (top-read-20), so a net whose driver has less than
# ECO_SPLIT_GUARD of setup slack is not split.
set slew_target [expr {[sta::time_sta_ui [rsz::default_max_slew]] * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set dbu [$block getDbUnitsPerMicron]
set long_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $long_nets [$net getName]]} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $slew_target} {
      dict set long_nets [$net getName] $net
    }
  }
}
array set before_split {}
foreach inst [$block getInsts] {
  set before_split([$inst getName]) 1
}
# A guarded net keeps its topology, and its driver takes the smallest
# stronger cell of its family, in its own threshold flavor or a faster one,
# that brings every load under the target, or else the strongest. In
# rebuild-2 two guarded nets stayed over sign-off's limit at every corner:
# an INVx5 driving 115 loads in the second heap's SRAM wrapper (351.6 ps at
# SS) and a BUFx3 driving 83 um of wire in the first (339.7 ps), both read
# on the sign-off extraction of top-signoff-20. This runs from the second
# round on, since rebuild-2's first round ran without it and the first round
# stays as it ran.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc upsize_driver {inst net target} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z0-9]+?)x([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $master -> family size suffix flavor]} {
    return 0
  }
  set flavors [dict get {R {R L SL} L {L SL} SL {SL}} $flavor]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp {^([A-Z0-9]+?)x([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $name -> f s x v]
          && $f eq $family && $s > $size && $v in $flavors && [get_lib_cells -quiet */$name] ne ""
          && ![dont_use $name]} {
        lappend candidates [list $s [lsearch $flavors $v] $name]
      }
    }
  }
  if {![llength $candidates]} {
    return 0
  }
  set before [worst_load_slew $net]
  set chosen ""
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    set chosen [lindex $candidate 2]
    replace_cell [$inst getName] [lindex [get_lib_cells */$chosen] 0]
    if {[worst_load_slew $net] <= $target} {
      break
    }
  }
  utl::info FLW 979 [format "Guarded net %s: driver %s from %s to %s, worst load slew %.1f to %.1f ps." \
    [$net getName] [$inst getName] $master $chosen $before [worst_load_slew $net]]
  return 1
}

set split 0
set guarded 0
set upsized 0
dict for {name net} $long_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [$driver getAvgXY] found x0 y0
  set span 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set span [expr {max($span, abs($x - $x0) + abs($y - $y0))}]
  }
  set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $driver_pin slack_max]
  if {[string is double -strict $slack] && $slack < $::env(ECO_SPLIT_GUARD)} {
    incr guarded
    if {$::env(ECO_ROUND) > 1 && [upsize_driver [$driver getInst] $net $slew_target]} {
      incr upsized
    }
    continue
  }
  set sta_net [get_nets -of_objects $driver_pin]
  set count [llength [$block getInsts]]
  rsz::repair_net_cmd $sta_net [sta::distance_ui_sta [expr {$span / 2.0 / $dbu}]] \
    $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
  if {[llength [$block getInsts]] > $count} {
    incr split
  }
}
utl::info FLW 998 [format "%d nets over the slew target of %.1f ps after repair, %d of them split, %d left under %s ps of setup slack, %d of those with a stronger driver." \
  [dict size $long_nets] $slew_target $split $guarded $::env(ECO_SPLIT_GUARD) $upsized]

set held {}
set split_buffers 0
foreach inst [$block getInsts] {
  if {[info exists before_split([$inst getName])]} {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  } else {
    incr split_buffers
  }
}
if {$split_buffers} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_MAX_PASSES) \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
}
foreach inst $held {
  $inst setDoNotTouch 0
}
utl::info FLW 999 "$split_buffers buffers of the split sized again for setup, [llength $held] cells held."
report_tns -digits 1
report_worst_slack -max -digits 1
report_check_types -max_slew -max_capacitance -violators

# LEGALISATION
# Repair puts long-wire buffers on the net's route, which can cross a macro,
# so the placer may search far.
detailed_placement -max_displacement {200 100}
check_placement -verbose

# Every net on a cell that repair added, resized or moved loses its wires,
# so that the detailed router connects it again from its new global route.
# A threshold swap keeps the cell's layout, so it is not counted here, and
# its nets keep their guides in the ECO's route (eco_route.tcl), so that the
# router routes them as before.
# In top-eco-15, 109 of the 119 resized cells were threshold swaps, and
# their nets were routed again with the rest.
set changed 0
set nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_layout $inst]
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
      incr nets
    }
  }
}
utl::info FLW 953 "ECO at SS: $changed cells added, resized or moved, $nets nets to route again."

global_route -end_incremental
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# SETUP SLACK FOR THE HOLD STEP
# The hold step may spend an endpoint's setup slack here, less a guard, on
# buffers. A hold buffer's delay at SS is read from the hold buffers already
# in the layout, each as the later of its rise and fall delays.
set delays {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || [[$inst getMaster] getName] ne $::env(ECO_HOLD_BUFFER)} {
    continue
  }
  set input [get_pins [$inst getName]/A]
  set output [get_pins [$inst getName]/Y]
  if {[catch {
    set rise [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set fall [expr {[get_property $output arrival_max_fall] - [get_property $input arrival_max_fall]}]
  }]} {
    continue
  }
  if {$rise > 0 && $rise < 200 && $fall > 0 && $fall < 200} {
    lappend delays [expr {max($rise, $fall)}]
  }
}
if {[llength $delays] == 0} {
  utl::error FLW 954 "No $::env(ECO_HOLD_BUFFER) hold buffer could be timed at SS."
}
set sorted [lsort -real $delays]
set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
utl::info FLW 955 [format "%s at SS over %d hold buffers: mean %.1f ps, median %.1f ps, 95th percentile %.1f ps." \
  $::env(ECO_HOLD_BUFFER) [llength $delays] $mean [lindex $sorted [expr {[llength $sorted] / 2}]] \
  [lindex $sorted [expr {int(0.95 * [llength $sorted])}]]]

set record [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_setup.tsv w]
puts $record [format "delay\t%s\t%.2f" $::env(ECO_HOLD_BUFFER) $mean]
set ends 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  puts $record [format "slack\t%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  incr ends
}
set pins [write_pin_slacks $record]
close $record
utl::info FLW 956 "Setup slack at SS written for $ends endpoints and $pins cell input pins."

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.odb
