# The lite_clk registers trail the divider's clock pin by a fixed delay (the
# register, its buffer, the test mux and the lite_clk tree). The register is
# hung on the net of the core tree whose arrival leaves the lite_clk
# registers at the mean arrival of the core registers.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 920 "No clocked pins to average."
  }
  return [expr {$total / $count}]
}

proc clock_pins_of {clock_name} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $clock_name} {
        lappend found $pin
      }
    }
  }
  return $found
}

# DIVIDER DELAY
$::divider_clock_pin connect [$block findNet $::divider_clock_net]
estimate_parasitics -placement
set divider_pin [get_pins u_csr/u_div/u_ff/CLK]
set lite_pins [clock_pins_of lite_clk]
set core_pins [lsearch -all -inline -not [clock_pins_of clk] u_tap/*]
set divider_delay [expr {[mean_arrival $lite_pins] - [get_property $divider_pin arrival_max_rise]}]
set target [expr {[mean_arrival $core_pins] - $divider_delay}]

# TAP CHOICE
# Among the core tree's buffer outputs, the one that arrives nearest the
# target and lies within 80 um of the divider.
set divider_inst [$block findInst u_csr/u_div/u_ff]
lassign [$divider_inst getLocation] divider_x divider_y
set dbu [$block getDbUnitsPerMicron]
set best_net NULL
set best_error 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $divider_x) + abs($y - $divider_y) > 80 * $dbu} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set output_pin [get_pins [$inst getName]/Y]
  if {"clk" ni [lmap clock [get_property $output_pin clocks] {get_name $clock}]} {
    continue
  }
  set arrival [get_property $output_pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set error [expr {abs($arrival - $target)}]
  if {$best_net eq "NULL" || $error < $best_error} {
    set best_net $net
    set best_error $error
  }
}
if {$best_net eq "NULL"} {
  utl::error FLW 921 "No clock buffer within 80 um of the divider."
}
$::divider_clock_pin disconnect
$::divider_clock_pin connect $best_net
estimate_parasitics -placement
utl::info FLW 922 [format "Divider on %s: lite_clk mean %.1f ps, clk mean %.1f ps, divider delay %.1f ps." \
  [$best_net getName] [mean_arrival $lite_pins] [mean_arrival $core_pins] $divider_delay]
