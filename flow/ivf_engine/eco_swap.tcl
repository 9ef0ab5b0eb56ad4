source $::env(SCRIPTS_DIR)/load.tcl

# Threshold swaps of hold buffers on the setup paths that the ECO's last
# round still leaves failing at SS, on that round's routed database. A swap
# keeps the cell's layout and every wire, so the route stands as it is.
# In rebuild-2's second round the hold sessions, on estimates for the nets
# they changed, put eight buffers on each qry_tdata path where six met
# hold, and the route read setup -48.2 ps at SS on 40 endpoints while the
# same paths kept +38 ps of hold at FF (top-read-23). A BUFx2 swapped from
# RVT to SLVT gains about 14 ps at SS and costs about 4 ps at FF, where
# taking the buffer out gains 29 ps and costs 11.5 ps and needs a new route.
#
# Setup is timed on the capture mode's constraints, which time every path
# that func and bist time. Along each failing endpoint's worst path the
# hold buffers are swapped one at a time from the endpoint backwards, until
# the endpoint meets ECO_SWAP_GUARD, as far as the hold slack at FF of each
# mode allows: the records (eco_swap_record.tcl) give the worst hold slack
# at each hold buffer's output and at each endpoint, and each swap takes
# the recorded cost at FF from the buffer's own output and from every swapped
# buffer and the endpoint after it on the path, down to the hold margin.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 1007 "The swap needs the slow corner alone, not $::env(CORNERS)."
}
if {$::env(SIGNOFF_MODE) ne "capture"} {
  utl::error FLW 1008 "The swap reads the capture mode's constraints, not $::env(SIGNOFF_MODE)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_INPUT)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SWAP_STEM).spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_tns -digits 1

# HOLD BUDGETS AT FF
array set budget {}
array set hold_miss {}
set cost 0.0
foreach mode $::env(ECO_MODES) {
  set record [open $::env(RESULTS_DIR)/$::env(ECO_SWAP_STEM)_hold_$mode.tsv]
  while {[gets $record line] >= 0} {
    lassign [split $line \t] kind name value
    if {$kind eq "cost"} {
      set cost [expr {max($cost, $value)}]
    } elseif {$kind eq "miss"} {
      lassign [split $line \t] kind name value cells
      if {![info exists hold_miss($name)] || $value < [lindex $hold_miss($name) 0]} {
        set hold_miss($name) [list $value $cells]
      }
    } elseif {$kind eq "pin"} {
      set value [expr {$value - $::env(ECO_HOLD_MARGIN)}]
      if {![info exists budget($name)] || $value < $budget($name)} {
        set budget($name) $value
      }
    }
  }
  close $record
}
if {$cost <= 0.0} {
  utl::error FLW 1009 "The hold records give no cost at FF for a swap."
}

# SWAPS
# Registers, latches, clock gates, macros and the clock tree's cells keep
# their flavor.
set block [ord::get_db_block]
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|TIE)} $master]
      || [regexp {^(clkbuf|clkload|clk_root|register_delay|test_branch|lite_rest|lite_feed|eco_clock|clock_group|max_length)} [file tail [$inst getName]]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [regexp {_ASAP7_75t_(R|L|SL)$} $master]
}
proc flavor_master {inst flavor} {
  return [[ord::get_db] findMaster [regsub {_[A-Z]+$} [[$inst getMaster] getName] _$flavor]]
}
proc is_hold_buffer {name} {
  return [regexp {^(.*/)?(eco_)?hold[_a-z0-9]*$} $name]
}
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_SWAP_GUARD)] {
  # The flow's constraints' jtag_tdi bound is not sign-off's (eco_clock.tcl).
  if {[get_property $end slack] < -1000.0} {
    continue
  }
  set buffers {}
  foreach point [lreverse [get_property $end points]] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[swappable $inst]} {
      lappend buffers [list [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set pin [get_property $end endpoint]
  lappend failing [list [get_full_name $pin] $pin $buffers]
}
set swapped 0
set met 0
set short_hold 0
foreach item $failing {
  lassign $item endpoint pin buffers
  set after [list $endpoint]
  foreach candidate $buffers {
    lassign $candidate name output
    set slack [get_property $pin slack_max]
    if {$slack >= $::env(ECO_SWAP_GUARD)} {
      break
    }
    set inst [$block findInst $name]
    set pins [concat [list $output] $after]
    set after $pins
    if {[string match *_SL [[$inst getMaster] getName]]} {
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster [flavor_master $inst SL]
    set gain [expr {[get_property $pin slack_max] - $slack}]
    set step [expr {[is_hold_buffer $name] ? $cost : max($cost, 0.5 * $gain)}]
    set room [expr {$gain > 0.5}]
    foreach key $pins {
      if {![info exists budget($key)] || $budget($key) < $step} {
        set room 0
        break
      }
    }
    if {!$room} {
      $inst swapMaster $master
      continue
    }
    foreach key $pins {
      set budget($key) [expr {$budget($key) - $step}]
    }
    incr swapped
  }
  set slack [get_property $pin slack_max]
  if {$slack >= 0} {
    incr met
  } else {
    incr short_hold
  }
}
utl::info FLW 1010 [format "ECO swap: %d endpoints under %s ps of setup at SS, %d cells swapped to SLVT, a hold buffer at up to %.1f ps at FF, another cell at half its gain at SS; %d endpoints now meet setup, %d still miss." \
  [llength $failing] $::env(ECO_SWAP_GUARD) $swapped $cost $met $short_hold]

# HOLD MISSES AT FF
# Along an endpoint's worst hold path at FF, endpoint first, cells go one
# flavor slower (SLVT to LVT, LVT to RVT) while the setup slack at SS at
# the cell's output stays at the guard or more, until the delay added at FF,
# taken as a fifth of the delay added at SS (the hold buffers' sample reads
# a fifth at the median), covers the miss and 2 ps.
set slowed 0
set hold_met 0
foreach name [array names hold_miss] {
  lassign $hold_miss($name) miss cells
  set added 0.0
  foreach output $cells {
    if {$added >= 2.0 - $miss} {
      break
    }
    set inst [$block findInst [file dirname $output]]
    if {$inst eq "NULL" || ![swappable $inst]} {
      continue
    }
    set flavor [dict get {SL L L R R {}} [regsub {.*_ASAP7_75t_} [[$inst getMaster] getName] {}]]
    if {$flavor eq ""} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $output]]
    if {$pin eq ""} {
      continue
    }
    set before [get_property $pin slack_max]
    set master [$inst getMaster]
    $inst swapMaster [flavor_master $inst $flavor]
    set after [get_property $pin slack_max]
    if {$after < $::env(ECO_SWAP_GUARD) || $after >= $before} {
      $inst swapMaster $master
      continue
    }
    set added [expr {$added + 0.2 * ($before - $after)}]
    incr slowed
  }
  if {$added >= 2.0 - $miss} {
    incr hold_met
  }
}
utl::info FLW 1011 [format "ECO swap: %d endpoints under 0 ps of hold at FF in some mode, %d cells one flavor slower, %d endpoints covered by the estimate." \
  [array size hold_miss] $slowed $hold_met]
report_checks -path_delay max -format end -group_path_count 5 -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1

# The database was read without an extraction in this session, so the
# router's patch rectangles are kept (eco_droute.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_SWAP_STEM).odb
