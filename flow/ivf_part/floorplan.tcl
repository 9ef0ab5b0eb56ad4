source $::env(PROJECT_FLOW)/lib/util.tcl

set block [ord::get_db_block]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]

# MACROS
# Both SRAMs stand in the north corners, so the south band under them stays
# free for the port registers. The query store is mirrored so that its pins
# face east into the lane array. The candidate queue keeps its pins on the
# west side, facing the filter.
set store [only_instance_of fakeram7_64x256]
set store_height [expr {[[$store getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
place_macro -macro_name [$store getName] -location [list $core_left [expr {$core_top - $store_height}]] -orientation MY

set queue [only_instance_of fakeram_256x64]
set queue_width [expr {[[$queue getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set queue_height [expr {[[$queue getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
place_macro -macro_name [$queue getName] -location [list [expr {$core_right - $queue_width}] [expr {$core_top - $queue_height}]] -orientation R0

# PINS
# Every pin is on the south edge, in the order of the data flow: query rows
# under the query store, the channel quarter under the lanes with clk at the
# centre, the k-th distances and centroid results by the filter, and the
# candidates and job control under the candidate queue.
set groups {}
lappend groups [list {qwr_*} bottom [expr {0.02 * $width}] [expr {0.29 * $width}]]
lappend groups [list {rst_n test_mode scan_* bist_*} bottom [expr {0.29 * $width}] [expr {0.35 * $width}]]
lappend groups [list {chn_*} bottom [expr {0.35 * $width}] [expr {0.65 * $width}]]
lappend groups [list {clk} bottom [expr {0.495 * $width}] [expr {0.505 * $width}]]
lappend groups [list {kth_* cent_*} bottom [expr {0.65 * $width}] [expr {0.79 * $width}]]
lappend groups [list {cand_* ctl_*} bottom [expr {0.79 * $width}] [expr {0.98 * $width}]]
constrain_pin_groups $groups
