
set level $::env(LEVEL)
set odb $::env(ODB)
if {$level ni {ivf_part ivf_engine}} {
  error "check_floorplan: unknown level $level"
}

set failures 0
proc check {name ok detail} {
  global failures
  puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# SETTINGS
# The flow's own settings are read from the level's config.mk.
set settings {}
set config [open flow/$level/config.mk]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
proc find_macro {name} {
  global macros
  foreach inst $macros {
    if {[$inst getName] eq $name || [[$inst getMaster] getName] eq $name} {
      return $inst
    }
  }
  return ""
}
proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# UTILIZATION
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {$level eq "ivf_part"} {
  # The target is 54% of the synthesized cell area, ahead of scan and repair,
  # plus the SRAMs.
  set netlist [file dirname $odb]/1_synth.odb
  if {![file exists $netlist]} {
    check utilization 0 "no synthesized database $netlist"
  } else {
    set synthesized [odb::dbDatabase_create]
    odb::read_db $synthesized $netlist
    set synth_area 0.0
    foreach inst [[[$synthesized getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    odb::dbDatabase_destroy $synthesized
    set utilization [expr {($synth_area + $macro_area) / $core_area}]
    check utilization [expr {abs($utilization - 0.54) <= 0.02}] \
      [format "%.1f%% of %.0f um2 (cells %.0f, SRAMs %.0f), target 54%%" [expr {100 * $utilization}] $core_area $synth_area $macro_area]
  }
}
if {$level eq "ivf_engine"} {
  set ratio [expr {$die_width / $die_height}]
  check outline [expr {abs($ratio - 2.0) <= 0.01}] [format "die %.2f x %.2f um, %.3f:1, target 2:1" $die_width $die_height $ratio]
}

# MACROS
# Each macro is flush with a core edge (within one row) or at least 14 um
# from it, so that no short row lacks taps.
foreach inst $macros {
  lassign [macro_box $inst] left bottom right top
  set gaps [list [expr {$left - $core_left}] [expr {$bottom - $core_bottom}] [expr {$core_right - $right}] [expr {$core_top - $top}]]
  set ok 1
  foreach gap $gaps {
    if {$gap < -0.001 || ($gap > 0.27 && $gap < 14.0)} {
      set ok 0
    }
  }
  check edges $ok [format "%s at %.2f %.2f, gaps to the core edges W S E N %s um" [$inst getName] $left $bottom [lmap gap $gaps {format %.2f $gap}]]
}

# No standard cell lies within 2 um of a macro.
set halo 2.0
set intruders 0
foreach inst $macros {
  lassign [macro_box $inst] left bottom right top
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set box [$cell getBBox]
    if {[um [$box xMax]] > $left - $halo && [um [$box xMin]] < $right + $halo && \
        [um [$box yMax]] > $bottom - $halo && [um [$box yMin]] < $top + $halo} {
      incr intruders
    }
  }
}
check keepout [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# Orientation, place and pin side of each macro.
proc expect_macro {name orient where detail} {
  set inst [find_macro $name]
  if {$inst eq ""} {
    check orientation 0 "$name not found"
    return
  }
  set found [$inst getOrient]
  check orientation [expr {$found eq $orient && $where}] "$name $found, expected $orient: $detail"
}
if {$level eq "ivf_part"} {
  set store [find_macro fakeram7_64x256]
  set queue [find_macro fakeram_256x64]
  lassign [macro_box $store] left
  expect_macro fakeram7_64x256 MY [expr {abs($left - $core_left) < 0.27}] "query store on the west edge, pins east"
  lassign [macro_box $queue] left bottom right
  expect_macro fakeram_256x64 R0 [expr {abs($right - $core_right) < 0.27}] "candidate queue on the east edge, pins west"
}
if {$level eq "ivf_engine"} {
  lassign [macro_box [find_macro fakeram7_2048x39]] left bottom right
  set centre [expr {($core_left + $core_right) / 2}]
  expect_macro fakeram7_2048x39 R0 [expr {abs($bottom - $core_bottom) < 0.27 && $left > $centre}] "directory on the south edge east of centre, pins west"

  # Partitions in a row along the north edge, west to east, 10 um apart.
  set previous ""
  for {set index 0} {$index < 4} {incr index} {
    set part [find_macro u_part$index]
    if {$part eq ""} {
      check partitions 0 "u_part$index not found"
      continue
    }
    lassign [macro_box $part] left bottom right top
    set detail [format "u_part%d %s at %.2f %.2f" $index [$part getOrient] $left $bottom]
    set ok [expr {abs($top - $core_top) < 0.27}]
    if {$previous ne ""} {
      set channel [expr {$left - $previous}]
      set ok [expr {$ok && abs($channel - 10.0) <= 0.3}]
      append detail [format ", %.2f um from u_part%d" $channel [expr {$index - 1}]]
    }
    check partitions $ok $detail
    set previous $right
  }
}

# PINS
# Side of every signal pin, per interface.
proc pin_side {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < 0.5} { return south }
  if {$y > $die_height - 0.5} { return north }
  if {$x < 0.5} { return west }
  if {$x > $die_width - 0.5} { return east }
  return inside
}
proc pin_x {bterm} {
  set box [$bterm getBBox]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {$level eq "ivf_part"} {
  set interfaces {{* south}}
}
if {$level eq "ivf_engine"} {
  set interfaces {
    {chn_* south} {dsc_* south} {clk south}
    {qry_* west} {res_* west} {csr_* west} {rst_n west} {lite_rst_n west} {jtag_* west} {scan_* west}
  }
}
foreach interface $interfaces {
  lassign $interface pattern side
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    if {[pin_side $bterm] ne $side} {
      lappend wrong [$bterm getName]
    }
  }
  check pins [expr {$count > 0 && ![llength $wrong]}] "$pattern: $count pins, [llength $wrong] off the $side edge [lrange $wrong 0 3]"
}
if {$level eq "ivf_engine"} {
  # Quarter i of the channel stream lies under partition i.
  for {set index 0} {$index < 4} {incr index} {
    set part [find_macro u_part$index]
    if {$part eq ""} {
      continue
    }
    lassign [macro_box $part] left bottom right
    set outside 0
    for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
      set x [pin_x [$block findBTerm "chn_tdata\[$bit\]"]]
      if {$x < $left || $x > $right} {
        incr outside
      }
    }
    check pins [expr {$outside == 0}] "chn_tdata quarter $index: $outside of 128 pins outside u_part$index's span"
  }
  set x [pin_x [$block findBTerm clk]]
  check pins [expr {abs($x - $die_width / 2) <= 0.02 * $die_width}] [format "clk at %.1f um, centre %.1f um" $x [expr {$die_width / 2}]]
}

# LAYERS
set routing_top [dict get $settings MAX_ROUTING_LAYER]
set expected_top [expr {$level eq "ivf_part" ? "M6" : "M7"}]
set supply_top [expr {$level eq "ivf_part" ? "M6" : "M9"}]
check layers [expr {$routing_top eq $expected_top}] "MAX_ROUTING_LAYER $routing_top, target $expected_top"

set tech [[ord::get_db] getTech]
set limit [[$tech findLayer $expected_top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
check layers [expr {![llength $high]}] "[llength $high] signal pins above $expected_top"

set highest 0
set highest_name ""
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name [$layer getName]
      }
    }
  }
}
check supply [expr {$highest_name eq $supply_top}] "supply stripes up to $highest_name, target $supply_top"
if {$level eq "ivf_part"} {
  set layers {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check supply [expr {[dict keys $layers] eq "M6"}] "supply pins on [dict keys $layers], target M6"
}

# VT MIX
# Taps and fill are left out of the count.
set slvt 0
set logic 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $logic}]
check slvt [expr {$share <= 35.0}] [format "%d of %d cells (%.1f%%), limit 35%%" $slvt $logic $share]

# SCAN CHAINS
# A chain runs from scan_in[c] through buffers, inverters and lockup latches
# to the SI pin of each scan flop in turn.
proc follow {net} {
  set length 0
  set seen {}
  while {$net ne "NULL"} {
    # The next scan input is searched breadth first through buffers,
    # inverters and latches, since hold buffers on a scan hop share the
    # register's output with its functional loads.
    set next "NULL"
    set frontier [list $net]
    while {[llength $frontier] && $next eq "NULL"} {
      set following {}
      foreach hop $frontier {
        if {[dict exists $seen [$hop getName]]} {
          continue
        }
        dict set seen [$hop getName] 1
        foreach iterm [$hop getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            set next [[$inst findITerm QN] getNet]
            break
          }
          if {[regexp {^(BUF|INV|HB|DLL)} $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend following [$output getNet]
              }
            }
          }
        }
        if {$next ne "NULL"} {
          break
        }
      }
      set frontier $following
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    set net $next
  }
  return $length
}
set expected_chains [expr {$level eq "ivf_part" ? 8 : 32}]
set lengths {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set length [follow [$bterm getNet]]
    if {$length > 0} {
      lappend lengths $length
    }
  }
}
if {![llength $lengths]} {
  if {[dict exists $settings POST_GLOBAL_PLACE_TCL]} {
    check chains 0 "the flow stitches chains, but none starts at a scan_in port"
  } else {
    puts "NOTE chains        not stitched yet: the flow has no stitch step"
  }
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check chains [expr {[llength $lengths] == $expected_chains}] "[llength $lengths] chains, target $expected_chains"
  check chains [expr {($longest - $shortest) <= 0.02 * $longest}] "lengths $shortest to $longest, within 2%"
}

puts [expr {$failures ? "CHECK_FLOORPLAN FAIL ($failures)" : "CHECK_FLOORPLAN PASS"}]
exit [expr {$failures ? 1 : 0}]
