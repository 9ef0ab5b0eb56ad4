# Every instance of a master, by the master's name.
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# The one instance of a master; anything else is an error in the floorplan.
proc only_instance_of {master} {
  set found [instances_of $master]
  if {[llength $found] != 1} {
    utl::error FLW 902 "Expected one instance of $master, found [llength $found]."
  }
  return [lindex $found 0]
}

# A box in microns: {llx lly urx ury}.
proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pin constraints for groups of ports: each group is {patterns edge from to},
# with from and to in microns along the edge. Every port must fall in exactly
# one group.
proc constrain_pin_groups {groups} {
  set block [ord::get_db_block]
  set grouped {}
  foreach group $groups {
    lassign $group patterns edge from to
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    if {![llength $names]} {
      utl::error FLW 903 "Pin group {$patterns} matches no port."
    }
    foreach name $names {
      if {[dict exists $grouped $name]} {
        utl::error FLW 904 "Port $name is in two pin groups."
      }
      dict set grouped $name 1
    }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $grouped $name]} {
      utl::error FLW 905 "Port $name is in no pin group."
    }
  }
}

# Mean of the latest arrivals at the given pins.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 970 "No clocked pins to average."
  }
  return [expr {$total / $count}]
}

# Register clock pins on the given clock, the TAP left out.
proc clock_pins_of {clock_name} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match u_tap/* [get_full_name $pin]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        lappend found $pin
      }
    }
  }
  return $found
}

# Middle of the 1st and 99th percentiles of the latest arrivals.
proc middle_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {$count < 100} {
    utl::error FLW 977 "Only $count clocked pins for percentiles."
  }
  return [expr {([lindex $arrivals [expr {$count / 100}]] + [lindex $arrivals [expr {$count * 99 / 100}]]) / 2.0}]
}

# Mean of a partition view's shortest and longest clock tree paths.
proc partition_latency {liberty} {
  set view [open $liberty]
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
    utl::error FLW 972 "No clock tree paths in $liberty."
  }
  return [expr {([dict get $latency min] + [dict get $latency max]) / 2.0}]
}

# A cell's layout as its master, place and orientation, with the threshold
# flavor left out of the master's name. The kit's R, L and SL cells of one
# kind differ only in their implant layers, so a threshold swap keeps every
# pin and every wire on it.
proc cell_layout {inst} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} master
  return [list $master [$inst getLocation] [$inst getOrient]]
}
