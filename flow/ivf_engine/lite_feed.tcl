# The tree builder clones the lite_clk mux for a distant cluster of AXI4-Lite
# registers, and divider_clones.tcl hangs each such cluster on a buffer at
# its middle, fed from the mux's own net. The cluster beside the csr ports at
# the west edge is about 249 um from the mux on one wire. Its buffer's input
# read 422 ps of slew on estimates, and its 25 registers came 59 ps after the
# other AXI4-Lite registers in test mode at SS (rebuild-1, tree stage), so
# they set the port-register skew there (ar_word_q[8] in top-signoff-18).
# A far cluster's feed gets repeaters of the cluster buffer's kind, every 80
# um or less along the line from the mux. The mux, no longer driving the
# long wire, is then faster for every other AXI4-Lite register too, so the
# rest of the tree goes behind a chain of the same kind at the mux, sized on
# estimates so that the rest arrives with the clusters. In top-cts-20 the
# AXI4-Lite registers in test mode then spread over 9.5 ps at SS and 12.7 ps
# at FF, against 62.5 and 66.5 ps without.
source $::env(PROJECT_FLOW)/lib/util.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set feed_step 80.0
set mux_pin [[$block findInst u_csr/u_mux/u_out] findITerm Y]
set mux_net [$mux_pin getNet]
lassign [$mux_pin getAvgXY] found mux_x mux_y

# FAR CLUSTERS
set far_clusters {}
set rest_loads {}
foreach iterm [$mux_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / $dbu}]
  if {[string match lite_clk_cluster_* [$inst getName]] && $distance > $feed_step} {
    lappend far_clusters [list $inst $distance]
  } else {
    lappend rest_loads $iterm
  }
}
if {![llength $far_clusters]} {
  utl::info FLW 1001 "No lite_clk cluster farther than $feed_step um from the mux."
  return
}

# FEED REPEATERS
set cluster_pins {}
foreach entry $far_clusters {
  lassign $entry cluster distance
  set count [expr {int(ceil($distance / $feed_step)) - 1}]
  set input [$cluster findITerm A]
  lassign [$input getAvgXY] found x y
  set net $mux_net
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 1.0) / ($count + 1)}]
    set name [$cluster getName]_feed_$index
    set repeater [odb::dbInst_create $block [$cluster getMaster] $name]
    set output [odb::dbNet_create $block ${name}_y]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {int($mux_x + $fraction * ($x - $mux_x))}] [expr {int($mux_y + $fraction * ($y - $mux_y))}]
    $repeater setPlacementStatus PLACED
    set net $output
  }
  $input disconnect
  $input connect $net
  foreach sink [[[$cluster findITerm Y] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend cluster_pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    }
  }
  utl::info FLW 1002 [format "%s, %.1f um from the mux: %d feed repeaters." [$cluster getName] $distance $count]
}

# REST OF THE TREE
# Every other load of the mux's net moves behind the chain lite_rest_delay,
# whose buffers stand on the mux and are legalized later.
set rest_pins {}
foreach pin [clock_pins_of lite_clk] {
  if {[lsearch -exact $cluster_pins $pin] < 0} {
    lappend rest_pins $pin
  }
}
set rest_net [odb::dbNet_create $block lite_rest_y]
$rest_net setSigType CLOCK
foreach iterm $rest_loads {
  $iterm disconnect
  $iterm connect $rest_net
}
set master [[lindex $far_clusters 0 0] getMaster]
proc rest_chain {count input master x y} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match lite_rest_delay_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne [$block findNet lite_rest_y]} {
        odb::dbNet_destroy $output
      }
    }
  }
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set name lite_rest_delay_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [expr {$index == $count - 1 ? [$block findNet lite_rest_y] : [odb::dbNet_create $block ${name}_y]}]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
}
rest_chain 1 $mux_net $master $mux_x $mux_y
estimate_parasitics -placement
set cluster_mean [mean_arrival $cluster_pins]
set one [mean_arrival $rest_pins]
rest_chain 2 $mux_net $master $mux_x $mux_y
estimate_parasitics -placement
set step [expr {[mean_arrival $rest_pins] - $one}]
set count [expr {max(1, 1 + int(round(($cluster_mean - $one) / $step)))}]
rest_chain $count $mux_net $master $mux_x $mux_y
estimate_parasitics -placement
utl::info FLW 1003 [format "lite_clk rest behind %d buffers of %.1f ps: far clusters at %.1f ps, the rest at %.1f ps." \
  $count $step [mean_arrival $cluster_pins] [mean_arrival $rest_pins]]
