source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/lib/pin_slack.tcl

# Setup slack at SS in one sign-off mode, for the hold step. The flow's own
# constraints give every scan input six core cycles and cut the scan paths
# that launch on lite_clk, while sign-off times them in one cycle in func,
# bist and capture, so only these records bound a chain at those pins.
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 964 "The ECO's setup record needs the slow corner alone, not $::env(CORNERS)."
}
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_slow.odb
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The nets that the slow session changed have no wires yet and extract
# with none, so the hold step takes each endpoint's lowest slack over these
# records and the slow session's own.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_record.spef
read_spef $::env(RESULTS_DIR)/$::env(ECO_STEM)_record.spef
file delete $::env(RESULTS_DIR)/$::env(ECO_STEM)_record.spef

# CONSTRAINTS
# Read after the parasitics, as sign-off does, since the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_tns -digits 1

# RECORD
set record [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_setup_$mode.tsv w]
set ends 0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  puts $record [format "slack\t%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  incr ends
}
set pins [write_pin_slacks $record]

# HOLD AT SS
# The hold sessions time the fast corner alone, and a path whose capture
# clock grows more than its data from FF to SS can miss hold at SS alone:
# two scan inputs into the AXI4-Lite registers' SI pins missed by up to
# 17.3 ps at SS in func and bist, and passed at FF (top-signoff-20). Each
# endpoint under the hold margin at SS is written here for the hold step,
# from the second round on: rebuild-2's first round ran without it, and the
# first round stays as it ran.
set misses 0
if {$::env(ECO_ROUND) > 1} {
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    puts $record [format "hold\t%s\t%.2f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    incr misses
  }
}
close $record
utl::info FLW 965 "Setup slack at SS in $mode written for $ends endpoints and $pins cell input pins, with $misses endpoints under the hold margin at SS."
