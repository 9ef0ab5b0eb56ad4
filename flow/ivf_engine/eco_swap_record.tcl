source $::env(SCRIPTS_DIR)/load.tcl

# Hold slack at FF in one sign-off mode on the ECO's routed database, for
# the threshold swap (eco_swap.tcl). The first mode's session extracts the
# routed database and keeps the parasitics for the other sessions; every net
# is routed there, so no net is timed on an estimate. Each line gives a
# hold buffer's output pin or a hold endpoint and its worst hold slack at FF
# in ps, and one line gives the FF delay that a swap of the ECO's hold
# buffer to its SLVT flavor adds, as the 95th percentile over a sample.
# The FF delay that a swap of another cell adds is taken in the swap as
# half its gain at SS, against about a third on the hold buffers' sample.
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 1004 "The swap's hold record needs the fast corner alone, not $::env(CORNERS)."
}
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_INPUT)
set spef $::env(RESULTS_DIR)/$::env(ECO_SWAP_STEM).spef
if {$mode eq [lindex $::env(ECO_MODES) 0]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/$::env(ECO_SWAP_STEM)_hold_$mode.tsv w]
set buffers 0
set sample {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*/)?(eco_)?hold[_a-z0-9]*$} $name] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins $name/Y] slack_min]
  if {[string is double -strict $slack] && abs($slack) < 1e5} {
    puts $record [format "pin\t%s/Y\t%.2f" $name $slack]
    incr buffers
    if {[llength $sample] < 300 && $buffers % 20 == 0} {
      lappend sample $inst
    }
  }
}
# Every other cell's output pin too, so that the swap can speed up any cell
# on a failing setup path.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(.*/)?(eco_)?hold[_a-z0-9]*$} $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e5} {
      puts $record [format "pin\t%s\t%.2f" [get_full_name $pin] $slack]
    }
  }
}
# Each endpoint's hold slack, and for an endpoint under 0 ps the cells of
# its worst hold path, endpoint first, for a swap to a slower flavor.
set ends 0
set misses 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  puts $record [format "pin\t%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  incr ends
  if {[get_property $end slack] < 0} {
    set cells {}
    foreach point [lreverse [get_property $end points]] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    puts $record [format "miss\t%s\t%.2f\t%s" [get_full_name [get_property $end endpoint]] [get_property $end slack] [join $cells " "]]
    incr misses
  }
}

# The swap's cost at FF, read on a sample of the hold buffers: each is
# swapped, timed and swapped back.
set costs {}
foreach inst $sample {
  set name [$inst getName]
  set master [$inst getMaster]
  set flavor [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$master getName] _SL]]
  if {$flavor eq "NULL" || $flavor eq $master} {
    continue
  }
  set before [expr {min([get_property [get_pins $name/Y] arrival_min_rise], [get_property [get_pins $name/Y] arrival_min_fall])}]
  $inst swapMaster $flavor
  set after [expr {min([get_property [get_pins $name/Y] arrival_min_rise], [get_property [get_pins $name/Y] arrival_min_fall])}]
  $inst swapMaster $master
  lappend costs [expr {$before - $after}]
}
if {[llength $costs] < 10} {
  utl::error FLW 1005 "Only [llength $costs] hold buffers could be timed for the swap's cost at FF."
}
set costs [lsort -real $costs]
set cost [lindex $costs [expr {int(0.95 * ([llength $costs] - 1))}]]
puts $record [format "cost\tSL\t%.2f" $cost]
close $record
utl::info FLW 1006 [format "Hold at FF in %s written for %d hold buffers, every cell output and %d endpoints, %d of them under 0 ps; a swap to SLVT costs up to %.1f ps at FF (95th percentile of %d, median %.1f ps)." \
  $mode $buffers $ends $misses $cost [llength $costs] [lindex $costs [expr {[llength $costs] / 2}]]]
