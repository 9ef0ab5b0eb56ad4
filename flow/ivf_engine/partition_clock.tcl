# The partitions' clock pins are reached by a branch of their own from the
# clock root: a delay chain, a repeater halfway north, a buffer at the centre
# of the partition row and one between each pair of partitions, so that the
# four pins see equal wire. The chain is sized so that the partitions' registers,
# which trail their pin by the partition's own tree, meet the top's registers
# at their mean arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc branch_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_y]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# PARTITION LATENCY
# The mean of the partition view's shortest and longest clock tree paths at
# the slow corner, from the Liberty view the top reads.
set view [open $::env(PART_SLOW_LIB)]
set kind ""
set latency {}
foreach line [split [read $view] \n] {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line all bound]} {
    set kind $bound
  } elseif {$kind ne "" && [regexp {values\("([0-9.]+)"} $line all value]} {
    dict set latency $kind $value
    set kind ""
  }
}
close $view
if {![dict exists $latency min] || ![dict exists $latency max]} {
  utl::error FLW 930 "No clock tree paths in $::env(PART_SLOW_LIB)."
}
set inside [expr {([dict get $latency min] + [dict get $latency max]) / 2.0}]

# BRANCH
# Pins and places, in microns.
set pin_xs {}
set pin_y 0.0
foreach entry $::partition_clock_pins {
  lassign [[lindex $entry 0] getAvgXY] found x y
  lappend pin_xs [expr {$x / double($dbu)}]
  set pin_y [expr {$y / double($dbu)}]
}
set pin_xs [lsort -real $pin_xs]
set clock_pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set root_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
set mid_y [expr {$pin_y - 4.0}]
set centre_x [expr {([lindex $pin_xs 1] + [lindex $pin_xs 2]) / 2.0}]
set west_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2.0}]
set east_x [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2.0}]
set port_net [[$block findBTerm clk] getNet]

# CLOCK ROOT
# The clock pin drives one buffer beside it, which feeds the register tree
# and the partition branch, so that the port's weak driver sees a short net.
set root_loads [$port_net getITerms]
set root_net [branch_buffer clk_root BUFx12_ASAP7_75t_L $root_x $root_y $port_net]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# TARGET
estimate_parasitics -placement
set core_pins [lsearch -all -inline -not [get_pins -hierarchical */CLK] u_tap/*]
set total 0.0
set count 0
foreach pin $core_pins {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count - $inside}]

proc build_branch {delays} {
  upvar root_x root_x root_y root_y mid_y mid_y centre_x centre_x west_x west_x east_x east_x root_net root_net
  set net $root_net
  for {set index 0} {$index < $delays} {incr index} {
    set net [branch_buffer part_clk_delay_$index BUFx4_ASAP7_75t_L $root_x [expr {$root_y + 1.0}] $net]
  }
  set net [branch_buffer part_clk_drive BUFx12_ASAP7_75t_L [expr {($root_x + $centre_x) / 2}] [expr {($root_y + $mid_y) / 2}] $net]
  set net [branch_buffer part_clk_centre BUFx24_ASAP7_75t_L $centre_x $mid_y $net]
  set west [branch_buffer part_clk_west BUFx24_ASAP7_75t_L $west_x $mid_y $net]
  set east [branch_buffer part_clk_east BUFx24_ASAP7_75t_L $east_x $mid_y $net]
  foreach entry $::partition_clock_pins {
    set pin [lindex $entry 0]
    lassign [$pin getAvgXY] found x y
    set side [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron]) < $centre_x ? $west : $east}]
    $pin connect $side
  }
}

proc remove_branch {} {
  set block [ord::get_db_block]
  foreach entry $::partition_clock_pins {
    [lindex $entry 0] disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match part_clk_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
    }
  }
}

proc partition_arrival {} {
  estimate_parasitics -placement
  set total 0.0
  foreach entry $::partition_clock_pins {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $::partition_clock_pins]}]
}

# DELAY CHAIN
# One delay buffer is measured, then the chain is set to the count that
# lands nearest the target without passing it.
build_branch 0
set bare [partition_arrival]
remove_branch
build_branch 1
set step [expr {[partition_arrival] - $bare}]
remove_branch
set delays [expr {$target > $bare ? int(($target - $bare) / $step) : 0}]
build_branch $delays
set arrival [partition_arrival]
utl::info FLW 931 [format "Partition clock pins at %.1f ps with %d delay buffers of %.1f ps: registers at %.1f ps inside against the top's mean of %.1f ps." \
  $arrival $delays $step [expr {$arrival + $inside}] [expr {$target + $inside}]]
