# BUMPS
# A 50 um array centred on the die, VDD where column plus row is even, so
# each rail's bumps are 70.7 um apart. A bump's pad is taken as 16 um square.
# It feeds every M9 strap of its own rail under the pad, at three points
# along the strap, because M9 is thin enough that a single point per bump
# overstates the drop. The points are written for sign-off's power.sources.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set columns [expr {int([$die dx] / $dbu / $pitch)}]
set rows [expr {int([$die dy] / $dbu / $pitch)}]
set first_x [expr {([$die dx] / $dbu - ($columns - 1) * $pitch) / 2}]
set first_y [expr {([$die dy] / $dbu - ($rows - 1) * $pitch) / 2}]

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {([$wire xMin] + [$wire xMax]) / 2 / $dbu}] [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]]
    }
  }
}

set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$first_x + $column * $pitch}]
    set y [expr {$first_y + $row * $pitch}]
    set found 0
    foreach strap [dict get $straps $name] {
      lassign $strap centre bottom top
      if {abs($centre - $x) > $pad / 2 || $y < $bottom || $y > $top} {
        continue
      }
      foreach offset [list [expr {-$pad / 2 + 2}] 0.0 [expr {$pad / 2 - 2}]] {
        set point_y [expr {min(max($y + $offset, $bottom), $top)}]
        dict lappend points $name [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
      incr found
    }
    if {!$found} {
      utl::error FLW 908 "No $name strap on M9 under the bump at $x $y."
    }
  }
}

set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "# Written by flow/ivf_engine/bumps.tcl at the floorplan."
puts $sources "\[power.sources\]"
foreach name {VDD VSS} {
  puts $sources "$name = \[[join [dict get $points $name] {, }]\]"
}
close $sources
utl::info FLW 909 "Wrote [expr {$columns * $rows}] bumps to $::env(RESULTS_DIR)/power_sources.toml."
