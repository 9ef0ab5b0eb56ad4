source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/lib/util.tcl
source $::env(PROJECT_FLOW)/lib/chains.tcl

# The first session of the ECO corrects the clock tree and the hold buffers
# on the extracted parasitics of the routed top, before the slow session
# repairs slew and setup (eco_slow.tcl). Sign-off of release-1 read three
# causes that the tree stage and the hold step, both on estimates, left in
# the layout:
# - In shift and capture the AXI4-Lite registers take clk through the test
#   branch and arrived at 408 to 474 ps at SS, against the top registers'
#   mean of 468 ps, so core skew was 127.6 ps in those modes and the
#   AXI4-Lite port registers set the port-register skew in capture.
# - A few clock nets still have sinks far from their buffer: clock pin slew
#   of 80 to 87 ps at SS on seven pins, and the port registers of the query
#   store behind one overloaded branch buffer came 40 ps after the mean.
# - Hold buffers on shared nets, such as three on qry_tvalid, delay every
#   register behind them, and 139 of the 199 setup misses at SS were behind
#   qry_tvalid and qry_tlast.
# The hold buffers are taken off the failing setup paths here, and the hold
# sessions of the ECO (eco_hold.tcl) put chains back at the pins that then
# miss hold, where only that register pays for them.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 940 "The ECO's clock corrections need the slow corner alone, not $::env(CORNERS)."
}
load_design $::env(ECO_INPUT) 5_route.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# PARASITICS
# As in the slow session: estimates on every net, and the extraction over
# them. Nets that the resizer changes get estimates again.
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_clock.spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_clock.spef
file delete $::env(RESULTS_DIR)/$::env(ECO_STEM)_clock.spef

# Each net's pins before any change, so that every net whose pins change
# loses its wires at the end.
proc net_pins {net} {
  return [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# TEST BRANCH
# Measured before any change. The test branch's chain aims the AXI4-Lite
# registers, with the mux on its test input, ECO_TEST_BRANCH_AIM after the
# mean of the top registers on clk, one aim for each round, the last one for
# any round after. The chain's buffers shrink more from SS
# to FF than the tree's wires, so an aim at the mean left the AXI4-Lite port
# registers 50.6 ps early in capture at FF (top-signoff-17), and one more
# buffer left them 43.6 ps late at SS (top-signoff-18).
set core_pins [clock_pins_of clk]
set lite_pins [clock_pins_of lite_clk]
set core_mean [mean_arrival $core_pins]
set test_mode [get_pins u_tap/u_test_mode_buf/Y]
set_case_analysis 1 $test_mode
set lite_test_mean [mean_arrival $lite_pins]
unset_case_analysis $test_mode
set test_step [chain_step test_branch_delay 25.0]
set aims $::env(ECO_TEST_BRANCH_AIM)
set test_aim [expr {$core_mean + [lindex $aims [expr {min($::env(ECO_ROUND), [llength $aims]) - 1}]]}]
set test_change [expr {int(round(($test_aim - $lite_test_mean) / $test_step))}]
set test_entry ""
foreach iterm [[$block findInst u_csr/u_mux/u_out] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(test_branch_delay_[0-9]+|clk_root)$} [[$driver getInst] getName]]} {
        set test_entry u_csr/u_mux/u_out/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {$test_entry eq ""} {
  utl::error FLW 941 "The test input of u_csr/u_mux/u_out was not found."
}
utl::info FLW 942 [format "Extracted: top registers' mean %.1f ps; AXI4-Lite registers in test mode %.1f ps; test branch step %.1f ps, change %+d buffers." \
  $core_mean $lite_test_mean $test_step $test_change]

# A whole buffer is 27.6 ps at SS, so the rest is made up by threshold swaps
# of the chain's buffers, which keep their layout and wires. The swap's step
# is read on the chain's first buffer, at the mux's test input.
proc test_branch_arrival {test_mode entry} {
  set_case_analysis 1 $test_mode
  set arrival [get_property [get_pins $entry] arrival_max_rise]
  unset_case_analysis $test_mode
  return $arrival
}
set test_rest [expr {$test_aim - $lite_test_mean - $test_change * $test_step}]
proc flavor_of {master flavor} {
  return [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$master getName] _$flavor]]
}
set first [lindex [chain_of test_branch_delay] 0]
if {$first ne ""} {
  set base_master [$first getMaster]
  set base_arrival [test_branch_arrival $test_mode $test_entry]
  set swap_step {}
  foreach flavor {SL L R} {
    set master [flavor_of $base_master $flavor]
    if {$master eq "NULL"} {
      continue
    }
    $first swapMaster $master
    dict set swap_step $flavor [expr {[test_branch_arrival $test_mode $test_entry] - $base_arrival}]
    $first swapMaster $base_master
  }
  # A whole buffer more or less, with swaps the other way, is also tried.
  # The swap's step is read on one buffer only, so each swap counts 1 ps
  # against its choice.
  set best_error [expr {abs($test_rest)}]
  set best_cost $best_error
  set best {}
  foreach offset {0 -1 1} {
    set rest [expr {$test_rest - $offset * $test_step}]
    set length [expr {[llength [chain_of test_branch_delay]] + min(0, $test_change + $offset)}]
    if {abs($rest) < $best_cost} {
      set best_cost [expr {abs($rest)}]
      set best_error $best_cost
      set best [list $offset SL 0 0.0]
    }
    dict for {flavor step} $swap_step {
      for {set count 1} {$count <= $length} {incr count} {
        set error [expr {abs($rest - $count * $step)}]
        if {$error + $count < $best_cost} {
          set best_cost [expr {$error + $count}]
          set best_error $error
          set best [list $offset $flavor $count $step]
        }
      }
    }
  }
  if {[llength $best]} {
    lassign $best offset flavor count step
    incr test_change $offset
    foreach inst [lrange [chain_of test_branch_delay] 0 [expr {$count - 1}]] {
      set master [flavor_of [$inst getMaster] $flavor]
      if {$master eq "NULL"} {
        utl::error FLW 997 "No $flavor flavor of [[$inst getMaster] getName] for [$inst getName]."
      }
      $inst swapMaster $master
    }
    utl::info FLW 996 [format "Test branch rest %+.1f ps: %+d buffers more, %d buffers to the %s flavor at %+.1f ps each, %.1f ps left." \
      $test_rest $offset $count $flavor $step $best_error]
  } else {
    utl::info FLW 996 [format "Test branch rest %+.1f ps: no change comes closer (one swap: %s)." $test_rest \
      [join [lmap {flavor step} $swap_step {format "%s %+.1f ps" $flavor $step}] ", "]]
  }
}

# LATE TREE BUFFERS AND INPUT PORT BUFFERS
# Ahead of the hold buffers' removal, so that the setup paths that a moved
# tree buffer makes fail lose the hold buffers that its late clock called
# for. A moved buffer's new pin is timed without its wire until the slow
# session's estimate.
if {$::env(ECO_ROUND) >= $::env(ECO_FEED_ROUND)} {
  source $::env(PROJECT_FLOW)/ivf_engine/eco_feed.tcl
  source $::env(PROJECT_FLOW)/ivf_engine/eco_ports.tcl
} else {
  utl::info FLW 1004 "Round $::env(ECO_ROUND): tree feeds and input port buffers are left as they are."
}

# HOLD BUFFERS ON FAILING SETUP PATHS
# Every hold buffer on the worst path of an endpoint that misses setup at
# SS goes, an earlier round's too: its loads join its input net. The
# resizer's remove_buffers stopped here with GRT-0703 on the incremental
# global routes, so the buffers are taken out in the database, as the hold
# trim does, and are not timed again in this session. A buffer that drives
# a port stays.
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set hold_buffers {}
set ends 0
foreach path $failing {
  # The flow's constraints bound jtag_tdi into the TAP's data register with
  # a set_max_delay that sign-off's modes do not have (-15.6 ns); those
  # paths are left alone.
  if {[get_property $path slack] < -1000.0} {
    continue
  }
  incr ends
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {(^|/)(eco_)?hold[_0-9]} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && [lsearch -exact $hold_buffers $inst] < 0} {
      lappend hold_buffers $inst
    }
  }
}
report_tns -digits 1
report_worst_slack -max -digits 1
set removed 0
foreach buffer $hold_buffers {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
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
  incr removed
}
utl::info FLW 943 "$ends endpoints under 0 ps of setup at SS; $removed of [llength $hold_buffers] hold buffers on their worst paths taken out."

# FAR CLOCK SINKS
# The tree stage's split (leaf_split.tcl), on the extraction, in one pass,
# with the round's number in the new buffers' names, in the first round
# only. A group buffer changes its feed net, which then has no wires in the
# hold sessions and is timed there on a placement estimate. In rebuild-2
# the feed net of two groups east of the list directory's SRAM was routed
# round the SRAM, 142 um for a span of 35 um, and its sinks there came 57
# ps later at FF than on the estimate: 130 endpoints of the heap behind
# them missed hold by up to 51.2 ps at FF (top-signoff-20). A later round
# keeps every clock net's routed wire, so that its hold sessions time the
# tree as routed.
if {$::env(ECO_ROUND) == 1} {
  set ::leaf_split_extracted 1
  set ::leaf_split_prefix eco_clock_r$::env(ECO_ROUND)_group_
  source $::env(PROJECT_FLOW)/ivf_engine/leaf_split.tcl
} else {
  utl::info FLW 978 "Round $::env(ECO_ROUND): the far clock sinks are left on their groups of the first round."
}

# TEST BRANCH CHANGE
if {$test_change != 0} {
  adjust_chain test_branch_delay $test_change $test_entry
}
utl::info FLW 944 "Delay chain test_branch_delay: [expr {$test_change > 0 ? "+" : ""}]$test_change buffers, [llength [chain_of test_branch_delay]] in all."

# LEGALISATION
detailed_placement -max_displacement {200 100}
global_connect
check_placement -verbose

# Nets whose pins changed, and nets on cells that were added, resized or
# moved, lose their wires and get new global routes.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![info exists cells_before($cell)] || $cells_before($cell) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
}
utl::info FLW 945 "ECO clock corrections: $nets nets to route again."
global_route -end_incremental

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_clock.odb
