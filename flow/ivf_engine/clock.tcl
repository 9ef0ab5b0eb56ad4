# DIVIDER CLONES
source $::env(PROJECT_FLOW)/ivf_engine/divider_clones.tcl

# FAR LITE_CLK CLUSTERS
source $::env(PROJECT_FLOW)/ivf_engine/lite_feed.tcl

# SRAM CLOCKS
source $::env(PROJECT_FLOW)/ivf_engine/sram_clock.tcl

# CLOCK ROOT AND BRANCHES
source $::env(PROJECT_FLOW)/ivf_engine/clock_trunk.tcl

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here. The
# steps below and timing repair see the clocks as sign-off defines them.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# SLOW LEAVES
source $::env(PROJECT_FLOW)/ivf_engine/leaf_split.tcl
global_connect

# DIVIDER STATE
# The divider register is clocked about 370 ps ahead of the core registers
# so that lite_clk meets them, and csr_phase reads its state. The resizer
# does not buffer that net, because it also feeds the clock buffer, so the
# csr_phase branch gets a chain of buffers here until its hold is met with
# the flow's margin (top-cts-12 stopped at -230 ps on it).
set state_net [get_nets -of_objects [get_pins u_csr/u_div/u_ff/QN]]
set state_loads {}
foreach pin [get_pins -of_objects $state_net -filter "direction == input"] {
  if {![string match u_csr/u_div/* [get_full_name $pin]]} {
    lappend state_loads [get_full_name $pin]
  }
}
estimate_parasitics -placement
set phase_d [get_pins {u_csr/csr_phase$_DFF_P_/D}]
set chain 0
while {[get_property $phase_d slack_min] < $::env(HOLD_REPAIR_MARGIN) && $chain < 24} {
  set net [get_nets -of_objects [get_pins [lindex $state_loads 0]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins [get_pins $state_loads] \
    -buffer_name divider_state_delay_$chain -net_name divider_state_$chain
  estimate_parasitics -placement
  incr chain
}
utl::info FLW 983 [format "Divider state: %d buffers, csr_phase hold slack %.1f ps." $chain [get_property $phase_d slack_min]]
global_connect

# REPAIR
estimate_parasitics -placement
set ::env(TNS_END_PERCENT) 100
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
