# OUTLINE
# The core holds the synthesized cells and the SRAMs at 54%. The top is 2:1,
# with a 170.64 um band under its row of four partitions, 10 um channels and
# 2.16 um margins, so a partition of die height H is 0.5 H + 78.9 um wide:
# 2 (H + 170.64 + 4.32) - 4.32 = 4 W + 30. With the partition's own 1.08 um
# margin, the core (0.5 H + 76.74) (H - 2.16) is the area needed.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0.0
set srams 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set srams [expr {$srams + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set needed [expr {($cells + $srams) / 0.54}]
set height [expr {(-151.32 + sqrt(151.32 * 151.32 + 4 * 2 * ($needed + 165.7584))) / 2}]

# The core takes a multiple of 8 rows plus 4, which puts both SRAMs flush
# with its north edge on their pin grid. Of the two nearest counts, the one
# nearer 54% is taken, and the width is rounded to whole sites.
set margin 1.08
set row 0.27
set site 0.054
set best ""
foreach rows [list [expr {8 * int((($height - 2 * $margin) / $row - 4) / 8) + 4}] [expr {8 * int((($height - 2 * $margin) / $row - 4) / 8) + 12}]] {
  set die_height [expr {$rows * $row + 2 * $margin}]
  set die_width [expr {$site * round((0.5 * $die_height + 78.9) / $site - 0.5)}]
  set utilization [expr {($cells + $srams) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
  if {$best eq "" || abs($utilization - 0.54) < abs([lindex $best 2] - 0.54)} {
    set best [list $die_width $die_height $utilization $rows]
  }
}
lassign $best die_width die_height utilization rows
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 910 [format "Outline: cells %.0f um2, SRAMs %.0f um2, die %.3f x %.3f um, %d rows, %.1f%% used." $cells $srams $die_width $die_height $rows [expr {100 * $utilization}]]
