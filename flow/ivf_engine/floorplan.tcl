source $::env(PROJECT_FLOW)/lib/util.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set centre [expr {($core_left + $core_right) / 2}]

# PARTITIONS
# A row along the north edge, west to east, 10 um apart, each with its pins
# facing the band below.
set parts [lsort [lmap inst [instances_of ivf_part] {$inst getName}]]
if {$parts ne {u_part0 u_part1 u_part2 u_part3}} {
  utl::error FLW 906 "Expected partitions u_part0 to u_part3, found $parts."
}
set part_width [expr {[[[$block findInst u_part0] getMaster] getWidth] / $dbu}]
set part_height [expr {[[[$block findInst u_part0] getMaster] getHeight] / $dbu}]
set band_top [expr {$core_top - $part_height}]
set part_left {}
foreach name $parts {
  set index [string index $name end]
  set x [expr {$core_left + $index * ($part_width + 10.0)}]
  place_macro -macro_name $name -location [list $x $band_top] -orientation R0
  lappend part_left [lindex [box_um [[$block findInst $name] getBBox]] 0]
}

# LIST DIRECTORY
# The directory cannot be turned and fills the band's height. It stands on
# the south edge east of centre, with its pins facing west toward the
# controller and the descriptor ports.
set directory [only_instance_of fakeram7_2048x39]
set directory_width [expr {[[$directory getMaster] getWidth] / $dbu}]
place_macro -macro_name [$directory getName] -location [list [expr {$centre + 60.0}] $core_bottom] -orientation R0
set directory_left [lindex [box_um [$directory getBBox]] 0]

# HEAPS AND RANKERS
# The north half of the band. Each query's SRAMs stand back to back, query
# A's facing west and query B's facing east, so that each heap's 780 pins
# open onto the part of the band that holds its own logic. The pair stands
# west of centre, with 80 um of band between heap_b's pins and the directory.
# At the centre line that gap was 27 um, and heap_b's control logic spread
# south, 45 um from its rows.
set gap 6.0
set heap_room 80.0
set heap_height [expr {[[[$block findInst u_heap_a/u_ram/u_macro] getMaster] getHeight] / $dbu}]
set heap_width [expr {[[[$block findInst u_heap_a/u_ram/u_macro] getMaster] getWidth] / $dbu}]
set rank_height [expr {[[[$block findInst u_rank_a/u_ram/u_macro] getMaster] getHeight] / $dbu}]
set heap_bottom [expr {$band_top - $gap - $heap_height}]
set rank_bottom [expr {$heap_bottom - $gap - $rank_height}]
set pair_line [expr {$directory_left - $heap_room - $heap_width}]
foreach {name side} {u_heap_a/u_ram/u_macro west u_heap_b/u_ram/u_macro east u_rank_a/u_ram/u_macro west u_rank_b/u_ram/u_macro east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 907 "No macro $name."
  }
  set width [expr {[[$inst getMaster] getWidth] / $dbu}]
  set bottom [expr {[string match *heap* $name] ? $heap_bottom : $rank_bottom}]
  if {$side eq "west"} {
    place_macro -macro_name $name -location [list [expr {$pair_line - $width}] $bottom] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $pair_line $bottom] -orientation MY
  }
}

# PINS
# Each channel quarter enters under its partition, clk at the centre and the
# descriptors beside the directory on the south edge. The NoC, AXI4-Lite,
# TAP, reset and scan ports are on the west edge, the job stream nearest the
# partitions.
proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "$name\\\[$bit\\\]"
  }
  return $names
}
set groups {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set left [expr {[lindex $part_left $quarter] + 2.0}]
  set right [expr {[lindex $part_left $quarter] + $part_width - 2.0}]
  if {$quarter == 2} {
    set left [expr {$directory_left + $directory_width + 2.0}]
  }
  lappend groups [list [bits chn_tdata [expr {128 * $quarter}] [expr {128 * $quarter + 127}]] bottom $left $right]
}
lappend groups [list {chn_tvalid chn_tlast chn_idle chn_tready} bottom [expr {$centre - 14.0}] [expr {$centre - 2.0}]]
lappend groups [list {clk} bottom [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
lappend groups [list {dsc_*} bottom [expr {$directory_left - 22.0}] [expr {$directory_left - 2.0}]]

set height [expr {$die_top - $die_bottom}]
lappend groups [list {scan_*} left [expr {0.02 * $height}] [expr {0.15 * $height}]]
lappend groups [list {jtag_* rst_n lite_rst_n} left [expr {0.15 * $height}] [expr {0.19 * $height}]]
lappend groups [list {csr_*} left [expr {0.19 * $height}] [expr {0.38 * $height}]]
lappend groups [list {res_*} left [expr {0.38 * $height}] [expr {0.57 * $height}]]
lappend groups [list {qry_*} left [expr {0.57 * $height}] [expr {0.98 * $height}]]
constrain_pin_groups $groups
