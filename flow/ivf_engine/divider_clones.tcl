# The tree builder clones the lite_clk mux, and the divider's buffer ahead of
# it, when the AXI4-Lite sinks form distant clusters. The constraints define
# lite_clk on the original buffer alone, so each clone's sinks are moved back
# onto the original's net and the clones are removed.
set block [ord::get_db_block]
set original_net [[[$block findInst u_csr/u_mux/u_out] findITerm Y] getNet]
set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match clone*u_csr/u_mux/u_out [$inst getName]]} {
    continue
  }
  set clone_net [[$inst findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $original_net
    incr moved
  }
  set feed_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match clone* [$net getName]]} {
      lappend feed_nets $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  odb::dbNet_destroy $clone_net
  foreach net $feed_nets {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[string match clone*u_csr/u_div/u_clkbuf [$driver getName]]} {
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[string match clone*u_csr/u_div/* [$inst getName]]} {
    utl::error FLW 941 "Divider clone [$inst getName] is left."
  }
}
utl::info FLW 940 "Divider clones: $removed removed, $moved sinks moved to [$original_net getName]."
