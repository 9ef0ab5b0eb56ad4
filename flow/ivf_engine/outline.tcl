# OUTLINE
# The core holds the four partitions in a row, 10 um apart, above a
# 170.64 um band for the 166.6 um directory and its 2 um keep-outs. The die
# adds 2.16 um margins. The partition's own outline is sized so that this
# die comes out 2:1. The core is one track pitch (0.048 um) wider than the
# row needs, because placement moves each partition by up to half a pitch
# to put its pins on the top's tracks.
set master [[ord::get_db] findMaster ivf_part]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
set part_width [expr {[$master getWidth] / $dbu}]
set part_height [expr {[$master getHeight] / $dbu}]
set site 0.054
set margin 2.16
set core_width [expr {$site * ceil((4 * $part_width + 30.0 + 0.048) / $site - 0.001)}]
set core_height [expr {$part_height + 170.64}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 911 [format "Outline: partitions %.3f x %.3f um, die %.3f x %.3f um (%.4f:1)." $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}]]
