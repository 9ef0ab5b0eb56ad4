foreach name {VIEW LIBS MODE CONSTRAINTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set view $::env(VIEW)
if {$view ni {flat model}} {
  error "unknown view $view, expected flat or model"
}

# DESIGN
# The flat view links the top with its partitions' netlists and reads every
# level's parasitics. The model view wraps the timing model in a netlist of
# one instance.
suppress_msg 1212 198
if {$view eq "flat"} {
  foreach file $::env(LIBS) {
    read_liberty $file
  }
} else {
  # The late view serves setup and the early view hold, as in the chip. The
  # kit's cells follow for the input driver.
  read_liberty -max [lindex $::env(LIBS) 0]
  read_liberty -min [lindex $::env(LIBS) 1]
  foreach file [lrange $::env(LIBS) 2 end] {
    read_liberty $file
  }
}
if {$view eq "flat"} {
  read_verilog $::env(PART_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design ivf_engine
  read_spef $::env(TOP_SPEF)
  set parts {}
  foreach cell [get_cells -filter "ref_name == ivf_part"] {
    if {[get_property $cell is_hierarchical]} {
      lappend parts $cell
    }
  }
  if {[llength $parts] != 4} {
    error "[llength $parts] of 4 partitions linked"
  }
  foreach part $parts {
    read_spef -path [get_full_name $part] $::env(PART_SPEF)
  }
} else {
  read_verilog $::env(WRAPPER)
  link_design ivf_engine_model
}

# The output load goes on before the first timing update. Set after it, it
# took the place of the output nets' extracted wire.
set_load 5 [all_outputs]

# CONSTRAINTS
# The flat view takes the mode's clocks, case analysis and derates, as
# sign-off times the engine. The model holds the derates itself and is read
# without them. Port budgets and exceptions are left out in both views,
# because the model writer sets them aside too.
set left_out {set_driving_cell set_load set_input_delay set_output_delay
  set_max_delay set_false_path set_multicycle_path}
if {$view eq "flat"} {
  foreach command $left_out {
    rename $command kept_$command
    proc $command {args} {}
  }
  proc set_driving_cell {args} {
    set ::input_driver [lrange $args 0 end-1]
  }
  set ::env(SIGNOFF_MODE) $::env(MODE)
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS)
  foreach command $left_out {
    rename $command {}
    rename kept_$command $command
  }
  set file [open $::env(OUT).driver w]
  puts $file $::input_driver
  close $file
} else {
  create_clock -name clk -period [expr {$::env(MODE) eq "shift" ? 5000.0 : 833.3}] [get_ports clk]
  create_clock -name tck -period 40000.0 [get_ports jtag_tck]
  set file [open $::env(DRIVER)]
  set ::input_driver [string trim [read $file]]
  close $file
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# Data inputs take the constraints' driving cell in both views, so that the
# model's input tables are read at the transition that the chip gives them.
# The clock pins stay ideal, as the model's clock tree paths start there.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk jtag_tck}} {
    lappend data_inputs $port
  }
}
set_driving_cell {*}$::input_driver $data_inputs

# Every port is timed from or to an ideal edge of its clock at the port, so
# that a slack is the period less the arc.
set tap_ports {jtag_tms jtag_tdi jtag_trst_n jtag_tdo jtag_tdo_en}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk jtag_tck}} {
    continue
  }
  set clock [expr {$name in $tap_ports ? "tck" : "clk"}]
  set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set clock [expr {$name in $tap_ports ? "tck" : "clk"}]
  set_output_delay 0 -clock $clock $port
}

# SLACKS
set file [open $::env(OUT) w]
puts $file "port,direction,setup_slack_ps,hold_slack_ps"
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in {clk jtag_tck}} {
    continue
  }
  # A port held by case analysis, or an input that drives nothing, reports a
  # slack of zero, so it is left empty.
  set pin [sta::get_port_pin_error port $port]
  set setup ""
  set hold ""
  set unused [expr {[get_property $port direction] eq "input"
    && [llength [get_fanout -from $pin -endpoints_only]] == 0}]
  if {!$unused && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
  }
  puts $file "$name,[get_property $port direction],$setup,$hold"
}
close $file

# INSERTION DELAY
report_clock_latency -include_internal_latency -clocks clk -digits 2 > $::env(OUT).latency
