source $::env(PROJECT_FLOW)/lib/util.tcl
source $::env(PROJECT_FLOW)/lib/chains.tcl

# The clock branches were sized on placement parasitics. Global routes come
# out longer than the placement estimate, more so on the trunk than on the
# register tree (V1 trial: partition pins 24 to 31 ps later, the registers'
# mean 17 ps later). So the design is routed once here, each delay chain is
# corrected by whole buffers against the arrivals on the global routes, and
# the flow's own global routing and repair follow.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# GLOBAL ROUTES
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set core_pins [clock_pins_of clk]
set lite_pins [clock_pins_of lite_clk]
set partition_pins [get_pins u_part*/clk]
set inside [partition_latency $::env(PART_SLOW_LIB)]

# The mux's test input is the one that the test branch drives, and its
# divided input the one that the divider's clock buffer drives.
foreach iterm [[$block findInst u_csr/u_mux/u_out] getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set name [[$driver getInst] getName]
      if {[string match test_branch_delay_* $name] || $name eq "clk_root"} {
        set test_pin [get_pins u_csr/u_mux/u_out/[[$iterm getMTerm] getName]]
      } elseif {[string match u_csr/u_div/* $name]} {
        set divided_pin [get_pins u_csr/u_mux/u_out/[[$iterm getMTerm] getName]]
      }
    }
  }
}
if {![info exists test_pin] || ![info exists divided_pin]} {
  utl::error FLW 985 "Test and divided inputs of u_csr/u_mux/u_out not found."
}

set middle [middle_arrival $core_pins]
set core_mean [mean_arrival $core_pins]
set partition_mean [mean_arrival $partition_pins]

# The lite_clk registers' functional arrival, with the mux held on its
# divided input.
set test_mode [get_pins u_tap/u_test_mode_buf/Y]
set_case_analysis 0 $test_mode
set lite_mean [mean_arrival $lite_pins]
unset_case_analysis $test_mode
set behind_mux [expr {$lite_mean - [get_property $divided_pin arrival_max_rise]}]
set test_arrival [get_property $test_pin arrival_max_rise]
utl::info FLW 986 [format "Global routes: top registers' middle %.1f ps, mean %.1f ps; partition pins %.1f ps, their registers near %.1f ps; lite_clk registers %.1f ps; test mux input %.1f ps." \
  $middle $core_mean $partition_mean [expr {$partition_mean + $inside}] $lite_mean $test_arrival]

# CORRECTIONS
# The trunk aims the partitions' registers at the top registers' mean, and
# so do the divider and test branches for the lite_clk registers, as
# clock_trunk.tcl does. Where the partitions are late by more than the
# trunk's chain, the register tree's chain takes the rest, and the lite_clk
# targets move with it.
set trunk_step [chain_step trunk_delay 40.0]
set register_step [chain_step register_delay_delay 40.0]
set trunk_change [expr {int(round(($core_mean - $inside - $partition_mean) / $trunk_step))}]
set register_change 0
set trunk_length [llength [chain_of trunk_delay]]
if {$trunk_change < -$trunk_length} {
  set register_change [expr {int(round(-($trunk_change + $trunk_length) * $trunk_step / $register_step))}]
  set trunk_change [expr {-$trunk_length}]
  set core_mean [expr {$core_mean + $register_change * $register_step}]
}
set divider_step [chain_step divider_branch_delay 40.0]
set test_step [chain_step test_branch_delay 40.0]
set changes [list \
  trunk_delay $trunk_change trunk_south/A \
  register_delay_delay $register_change {} \
  divider_branch_delay [expr {int(round(($core_mean - $lite_mean) / $divider_step))}] u_csr/u_div/u_ff/CLK \
  test_branch_delay [expr {int(round(($core_mean - $behind_mux - $test_arrival) / $test_step))}] [get_full_name $test_pin]]
foreach {prefix change entry} $changes {
  if {$change != 0} {
    adjust_chain $prefix $change $entry
  }
  utl::info FLW 987 "Delay chain $prefix: [expr {$change > 0 ? "+" : ""}]$change buffers, [llength [chain_of $prefix]] in all."
}

detailed_placement
global_connect
estimate_parasitics -placement
