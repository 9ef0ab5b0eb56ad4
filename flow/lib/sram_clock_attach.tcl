# Each SRAM clock pin joins the leaf net of the register nearest to it, so
# the SRAM is clocked with the registers that launch its address and capture
# its data.
set block [ord::get_db_block]

# The net a clock leaf comes from, back through buffers and inverters.
proc tree_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return $net
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return $net
    }
    set net [[lindex $inputs 0] getNet]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best_net NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || $net eq $root} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net ne "NULL" && $distance >= $best_distance} {
      continue
    }
    if {[tree_source $net] ne $root} {
      continue
    }
    set best_net $net
    set best_distance $distance
  }
  if {$best_net eq "NULL"} {
    utl::error FLW 912 "No leaf clock net for [[$pin getInst] getName]."
  }
  $pin connect $best_net
  utl::info FLW 913 "[[$pin getInst] getName]/clk on [$best_net getName]."
}
