# The tree builder clones the lite_clk mux, and the divider's buffer ahead of
# it, when the AXI4-Lite sinks form distant clusters. The constraints define
# lite_clk on the original buffer alone, so each clone's sinks are moved back
# onto the original's net and the clones are removed. The edits go through
# the timer's own commands, since odb edits under a live timing graph crashed.
set block [ord::get_db_block]
set original_net [get_nets -of_objects [get_pins u_csr/u_mux/u_out/Y]]
set moved 0
set removed 0
set clones {}
foreach inst [$block getInsts] {
  if {[string match clone*u_csr/u_mux/u_out [$inst getName]]} {
    lappend clones [$inst getName]
  }
}
foreach name $clones {
  set clone_net [get_nets -of_objects [get_pins $name/Y]]
  set feed_nets {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [string match clone* [get_full_name $net]]} {
      lappend feed_nets [get_full_name $net]
    }
  }
  foreach pin [get_pins -of_objects $clone_net -filter "direction == input"] {
    disconnect_pin $clone_net $pin
    connect_pin $original_net $pin
    incr moved
  }
  delete_instance [get_cells $name]
  incr removed
  delete_net $clone_net
  foreach net_name $feed_nets {
    set net [get_nets $net_name]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $pin]
      if {[string match clone*u_csr/u_div/u_clkbuf [get_full_name $driver]]} {
        delete_instance $driver
        incr removed
      }
    }
    delete_net [get_nets $net_name]
  }
}
foreach inst [$block getInsts] {
  if {[string match clone*u_csr/u_div/* [$inst getName]] || [string match clone*u_csr/u_mux/* [$inst getName]]} {
    utl::error FLW 941 "Divider clone [$inst getName] is left."
  }
}
utl::info FLW 940 "Divider clones: $removed removed, $moved sinks moved to [get_full_name $original_net]."
