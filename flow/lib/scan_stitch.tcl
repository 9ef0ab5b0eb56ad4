set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

# Root of a clock net through buffers and clock gates. Registers on one root
# share a tree, so only a change of root needs a lockup latch.
proc scan_clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# Scan registers whose D is reached from a pin through buffers and inverters.
proc scan_next_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "D"} {
        lappend found [$inst getName]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_weight {units} {
  set weight 0
  foreach unit $units {
    incr weight [lindex $unit 2]
  }
  return $weight
}

# Units are {x y weight names}. The cut along x takes exactly the weight of
# the first half of sizes: a synchronizer pair that would overshoot by one
# goes east and the next single register comes west in its place.
proc scan_split {units sizes} {
  if {[llength $sizes] == 1} {
    return [list $units]
  }
  set half [expr {[llength $sizes] / 2}]
  set target [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  set west {}
  set east {}
  set weight 0
  foreach unit [lsort -integer -index 0 $units] {
    if {$weight + [lindex $unit 2] <= $target} {
      lappend west $unit
      incr weight [lindex $unit 2]
    } else {
      lappend east $unit
    }
  }
  if {$weight != $target} {
    utl::error FLW 910 "Scan split reached $weight registers of $target."
  }
  return [concat [scan_split $west [lrange $sizes 0 $half-1]] [scan_split $east [lrange $sizes $half end]]]
}

# Serpentine over bands about one register pitch tall, northward or southward.
proc scan_path {units north row_height} {
  if {![llength $units]} {
    return {}
  }
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
  set ymin [lindex $ys 0]
  set area [expr {max(1.0, double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - $ymin))}]
  set band [expr {max($row_height, int(sqrt($area / [scan_weight $units])))}]

  set keyed {}
  foreach unit $units {
    set index [expr {([lindex $unit 1] - $ymin) / $band}]
    set x [lindex $unit 0]
    if {$index % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $index $x [lindex $unit 3]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 [expr {$north ? "-increasing" : "-decreasing"}] $keyed]

  set names {}
  foreach key $keyed {
    lappend names {*}[lindex $key 2]
  }
  return $names
}

# One run of registers for each clock root, in order of first appearance, so
# that a segment changes tree at most once per extra root.
proc scan_group_roots {names roots} {
  set ranks {}
  set keyed {}
  foreach name $names {
    set root [dict get $roots $name]
    if {![dict exists $ranks $root]} {
      dict set ranks $root [dict size $ranks]
    }
    lappend keyed [list [dict get $ranks $root] $name]
  }
  return [lmap key [lsort -integer -index 0 $keyed] {lindex $key 1}]
}

# DLLx1 is open while its clock is low, so on the launching register's clock
# it holds the old bit through the high phase, past any skew to the capture.
proc scan_lockup {block name d_net clock_net location} {
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  set q_net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm D] connect $d_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $q_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $q_net
}

proc scan_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Just outside a partition, beside one of its pins.
proc scan_outside_pin {part iterm row_height} {
  set box [$part getBBox]
  lassign [scan_pin_location $iterm] x y
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  return [list $x $y]
}

# PARTITIONS
# Hardened partitions carry their own chains from scan_in[k] to scan_out[k].
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    dict set found [$inst getName] $inst
  }
}
set partitions [lmap name [lsort [dict keys $found]] {dict get $found $name}]

set part_chains 0
set part_rows {}
if {[llength $partitions]} {
  set part_master [[lindex $partitions 0] getMaster]
  while {[$part_master findMTerm scan_in\[$part_chains\]] ne "NULL"} {
    incr part_chains
  }
  if {$part_chains * [llength $partitions] != $chain_count} {
    utl::error FLW 911 "[llength $partitions] partitions of $part_chains chains do not make $chain_count chains."
  }

  set part_file [open $::env(SCAN_PARTITION_MAP)]
  gets $part_file
  while {[gets $part_file line] >= 0} {
    lassign [split $line ,] chain order name clock inverting
    dict lappend part_rows $chain [list $name $inverting [expr {![string match scan_lockup_* $name]}]]
  }
  close $part_file
}

# REGISTERS
set roots {}
set clocks {}
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict set clocks $name $clock
  dict set roots $name [scan_clock_root $clock]
  lappend units [list {*}[scan_centre $inst] 1 [list $name]]
}

# SYNCHRONIZERS
# A first stage shifts straight into its second stage, so that it never
# drives anything else, a chain end included.
set second_stages {}
foreach index [lsearch -all -index 3 $units *stage0_q*] {
  set first [lindex $units $index 3 0]
  set found [scan_next_registers [[$block findInst $first] findITerm QN]]
  set second [lindex $found 0]
  if {[llength $found] != 1 || ![dict exists $roots $second]} {
    utl::error FLW 912 "Synchronizer stage $first feeds [llength $found] scan registers."
  }
  lset units $index 2 2
  lset units $index 3 [list $first $second]
  dict set second_stages $second 1
}
set units [lmap unit $units {
  if {[dict exists $second_stages [lindex $unit 3 0]] && [lindex $unit 2] == 1} {
    continue
  }
  set unit
}]

# CHAIN ENDS
# A chain's last register drives its scan_out pin in every mode, against the
# test ports' budget of 40% of the core period. At the top each chain
# therefore ends on a core-tree register next to its pin on the west edge,
# however far east its partition lies.
set terminals {}
if {[llength $partitions]} {
  set root_counts {}
  foreach unit $units {
    dict incr root_counts [dict get $roots [lindex $unit 3 0]]
  }
  set core_root [lindex [lsort -integer -stride 2 -index 1 -decreasing $root_counts] 0]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [[$block findBTerm scan_out\[$chain\]] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
      lassign $unit x y weight names
      if {$weight == 1 && [dict get $roots [lindex $names 0]] eq $core_root} {
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      utl::error FLW 916 "No register left to end chain $chain."
    }
    dict set terminals $chain [lindex $units $best 3 0]
    set units [lreplace $units $best $best]
  }
}
set total [scan_weight $units]

# SEGMENT SIZES
# The chains come in strips from west to east. Each partition takes the
# strips under it, in the order of its scan_in pins along x. At the top every
# chain has two segments, and each spare register goes to the chain that is
# shortest at that point.
set strip_chains {}
if {[llength $partitions]} {
  set segments [expr {2 * $chain_count}]
  set base [expr {$total / $segments}]
  set spare [expr {$total % $segments}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {2 * $base}]
    foreach row [dict get $part_rows [expr {$chain % $part_chains}]] {
      incr length [lindex $row 2]
    }
    dict set chain_lengths $chain $length
    dict set segment_sizes $chain [list $base $base]
  }
  while {$spare > 0} {
    foreach {chain length} [lsort -integer -stride 2 -index 1 $chain_lengths] {
      if {$base in [dict get $segment_sizes $chain]} {
        break
      }
    }
    set sizes [dict get $segment_sizes $chain]
    set side [expr {[lindex $sizes 0] > $base}]
    dict set segment_sizes $chain [lreplace $sizes $side $side [expr {$base + 1}]]
    dict incr chain_lengths $chain
    incr spare -1
  }
  set placed {}
  foreach part $partitions {
    lappend placed [list $part [[$part getBBox] xMin]]
  }
  foreach entry [lsort -integer -index 1 $placed] {
    set part [lindex $entry 0]
    set slab [lsearch $partitions $part]
    set pins {}
    for {set k 0} {$k < $part_chains} {incr k} {
      lappend pins [list $k [lindex [scan_pin_location [$part findITerm scan_in\[$k\]]] 0]]
    }
    foreach pin [lsort -integer -index 1 $pins] {
      lappend strip_chains [expr {$slab * $part_chains + [lindex $pin 0]}]
    }
  }
} else {
  set base [expr {$total / $chain_count}]
  set spare [expr {$total % $chain_count}]
  set pins {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set segment_sizes $chain [expr {$chain < $spare ? $base + 1 : $base}]
    set bterm [$block findBTerm scan_in\[$chain\]]
    set x $chain
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set x [[$bterm getBBox] xMin]
    }
    lappend pins [list $chain $x]
  }
  set strip_chains [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
}

# ORDER
set strip_sizes [lmap chain $strip_chains {tcl::mathop::+ {*}[dict get $segment_sizes $chain]}]
set strips [scan_split $units $strip_sizes]
foreach chain $strip_chains strip $strips {
  set strip_y [expr {[tcl::mathop::+ {*}[lmap unit $strip {lindex $unit 1}]] / max(1, [llength $strip])}]

  # A partition's chain runs north in the strip's west half and comes back
  # south in its east half, so that both ends lie by the scan pins.
  if {![llength $partitions]} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set north 1
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
      set north [expr {[[$bterm getBBox] yMin] < $strip_y}]
    }
    set weight [scan_weight $strip]
    lassign [scan_split $strip [list [expr {$weight / 2}] [expr {$weight - $weight / 2}]]] west east
    set names [concat [scan_path $west $north $row_height] [scan_path $east [expr {!$north}] $row_height]]
    dict set elements $chain [lmap name [scan_group_roots $names $roots] {list register $name}]
    continue
  }

  # A top chain runs toward its partition's pins in the west half, through
  # the partition, and back in the east half.
  set part [lindex $partitions [expr {$chain / $part_chains}]]
  set k [expr {$chain % $part_chains}]
  set north [expr {[lindex [scan_pin_location [$part findITerm scan_in\[$k\]]] 1] > $strip_y}]
  lassign [scan_split $strip [dict get $segment_sizes $chain]] west east
  set first [scan_group_roots [scan_path $west $north $row_height] $roots]
  set second [scan_group_roots [scan_path $east [expr {!$north}] $row_height] $roots]
  dict set elements $chain [concat [lmap name $first {list register $name}] [list [list partition [$part getName] $k]] [lmap name $second {list register $name}] [list [list register [dict get $terminals $chain]]]]
}

# STITCH
set rows {}
set latches 0
set lengths {}
set dead_ties {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set previous port
  set previous_root ""
  set previous_clock NULL
  set previous_location {}
  set order 0
  set latch_index 0
  set length 0

  foreach element [dict get $elements $chain] {
    set kind [lindex $element 0]
    if {$kind eq "register"} {
      set name [lindex $element 1]
      set root [dict get $roots $name]
    } else {
      set part [$block findInst [lindex $element 1]]
      set k [lindex $element 2]
      set root [scan_clock_root [[$part findITerm clk] getNet]]
    }

    # Lockup on entering and leaving a partition, and between roots.
    # An entry latch stands just outside the partition by its scan input, so
    # that the long wire lies ahead of the latch, where the path has the
    # whole cycle, and not between the latch and the pin, where it has half.
    # Beside the previous register, such wires reached the pin with up to
    # 238 ps of slew in release-3 (top-flat-10, 12 setup misses).
    if {$previous ne "port" && ($previous eq "partition" || $kind eq "partition" || $root ne $previous_root)} {
      set lockup scan_lockup_${chain}_$latch_index
      set location $previous_location
      if {$kind eq "partition"} {
        set location [scan_outside_pin $part [$part findITerm scan_in\[$k\]] $row_height]
      }
      set net [scan_lockup $block $lockup $net $previous_clock $location]
      lappend rows [list $chain $order $lockup $previous_root 0]
      incr order
      incr latch_index
      incr latches
    }

    if {$kind eq "register"} {
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_qn]
        $output connect $net
      }
      lappend rows [list $chain $order $name $root 1]
      incr order
      incr length
      set previous register
      set previous_clock [dict get $clocks $name]
      set previous_location [$inst getLocation]
    } else {
      set part_input [$part findITerm scan_in\[$k\]]
      set tie [$part_input getNet]
      $part_input disconnect
      $part_input connect $net
      if {$tie ne "NULL"} {
        lappend dead_ties $tie
      }
      foreach row [dict get $part_rows $k] {
        lassign $row name inverting register
        lappend rows [list $chain $order [$part getName]/$name $root $inverting]
        incr order
        incr length $register
      }

      set part_output [$part findITerm scan_out\[$k\]]
      set net [$part_output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$part getName]_scan_out_$k]
        $part_output connect $net
      }
      set previous partition
      set previous_clock [[$part findITerm clk] getNet]

      # The exit latch stands just outside the partition by its pin.
      set previous_location [scan_outside_pin $part $part_output $row_height]
    }
    set previous_root $root
  }

  # The last register also drives logic, so the port keeps a buffer of its
  # own. Synthesis left a tie cell there, or a buffer after one.
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver [[lindex [$port_net getITerms] 0] getInst]
  set master [[$driver getMaster] getName]
  if {[llength [$port_net getITerms]] != 1 || ![regexp {^(TIE|BUF)} $master]} {
    utl::error FLW 914 "scan_out\[$chain\] is driven by $master, not by a tie cell of its own."
  }
  if {[string match BUF* $master]} {
    set buffer_input [$driver findITerm A]
    lappend dead_ties [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    odb::dbInst_destroy $driver
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [[$block findBTerm scan_out\[$chain\]] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  dict set lengths $chain $length
}

# Tie cells left without loads by the chains.
foreach tie [lsort -unique $dead_ties] {
  set loads 0
  set drivers {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && ![llength [$tie getBTerms]]} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie
  }
}

# CHAIN MAP
set map [open $::env(SCAN_CHAIN_MAP) w]
puts $map "chain,order,instance,clock,inverting"
foreach row $rows {
  puts $map [join $row ,]
}
close $map

set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
utl::info FLW 915 "Scan stitch: $total registers at this level, $chain_count chains of $shortest to $longest registers, $latches lockup latches, map in $::env(SCAN_CHAIN_MAP)."
