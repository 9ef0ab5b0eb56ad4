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
