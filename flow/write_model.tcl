foreach name {LIBS TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF CONSTRAINTS MODE CORNER WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}

# DESIGN
# The engine is read flat, with the partitions' own netlists and parasitics.
# Read on the partition's timing model, the engine's clock tree path would
# stop at the partitions' clock pins and leave out their trees.
suppress_msg 1212 198
foreach file $::env(LIBS) {
  read_liberty $file
}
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

# CONSTRAINTS
# The model takes the mode's clocks, case analysis and derates. A driving
# cell on the clk port would be counted into every arc of the model (about
# 25 ps), so the constraints' driving cells are left out. So are their
# exceptions, which in func name ports and clocks alone and reach the chip
# through the mode's own constraints. The output load is left out because
# the writer times each output with it and then adds the chip's load on top,
# which put the 5 fF into every clock-to-output twice (up to 19 ps at SS).
set left_out {set_driving_cell set_load set_input_delay set_output_delay
  set_max_delay set_false_path set_multicycle_path}
foreach command $left_out {
  rename $command kept_$command
  proc $command {args} {}
}
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
foreach command $left_out {
  rename $command {}
  rename kept_$command $command
}

# Only the port clocks start at zero. Set on lite_clk, a zero source latency
# took the divider out of every AXI4-Lite arc (about 190 ps at SS).
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks {clk tck}]
set_clock_uncertainty 0 [all_clocks]

# FUNCTIONAL MODEL
# The writer sets the derates aside and gives each output one table, from
# its latest path. Its tables give the load dependence of every output and
# the cell its ports. The figures themselves are measured below.
set work $::env(WORK)
file mkdir $work
write_timing_model -library_name ivf_engine_$::env(CORNER) -cell_name ivf_engine $work/func.lib

# BOUNDARY TIMING
# Every port is timed from an ideal edge of its clock at the port, clk or
# jtag_tck, with the constraints' derates. lite_clk is divided from clk inside
# the engine, so its ports are timed from the clk edge as well, with the
# divider in their figures.
set tap_ports {jtag_tms jtag_tdi jtag_trst_n jtag_tdo jtag_tdo_en}
set clock_ports {clk jtag_tck}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set clock [expr {$name in $tap_ports ? "tck" : "clk"}]
  set_input_delay 0 -clock $clock $port
}

set table [open $work/boundary.csv w]
puts $table "kind,port,related,edge,check,slew,rise,fall,min_rise,min_fall"
foreach clock {clk tck} {
  puts $table "period,$clock,,,,,[get_property [get_clocks $clock] period],,,"
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e9} {
    return ""
  }
  return [format %.4f $value]
}

proc port_pin {port} {
  return [sta::get_port_pin_error port $port]
}

# an input held by case analysis, or one that drives nothing, has no arc
set timed_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set pin [port_pin $port]
  if {$name ni $clock_ports && [sta::pin_sim_logic_value $pin] ni {0 1}
      && [llength [get_fanout -from $pin -endpoints_only]] > 0} {
    lappend timed_inputs $port
  }
}

# Setup and hold at an input follow its transition, as the first gates and
# the wire behind the pin do. An ideal edge left them 3 to 22 ps optimistic
# at SS against a BUFx2 driver. The steps are the kit's own.
set period [get_property [get_clocks clk] period]
foreach slew {5 10 20 40 80 160 320} {
  set_input_transition $slew $timed_inputs

  # Inputs on clk and lite_clk: setup is the period less the slack, hold the
  # negative slack, because every lite_clk edge is a clk edge.
  foreach port $timed_inputs {
    set name [get_full_name $port]
    if {$name in $tap_ports} {
      continue
    }
    set pin [port_pin $port]
    set setup {}
    set hold {}
    foreach edge {rise fall} {
      set slack [ps [get_property $pin slack_max_$edge]]
      lappend setup [expr {$slack eq "" ? "" : [format %.4f [expr {$period - $slack}]]}]
      set slack [ps [get_property $pin slack_min_$edge]]
      lappend hold [expr {$slack eq "" ? "" : [format %.4f [expr {-$slack}]]}]
    }
    puts $table "input,$name,clk,rise,setup,$slew,[join $setup ,],,"
    puts $table "input,$name,clk,rise,hold,$slew,[join $hold ,],,"
  }

  # TAP inputs reach registers on both tck edges, so each capturing edge gets
  # its own arc, from the worst path to it.
  foreach name {jtag_tms jtag_tdi jtag_trst_n} {
    foreach capture {rise fall} {
      foreach check {setup hold} {
        set values {}
        foreach edge {rise fall} {
          set ends [find_timing_paths -${edge}_from [get_ports $name] -${capture}_to [get_clocks tck] \
            -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
          set value ""
          foreach end $ends {
            set arrival [[$end path] arrival]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            set seconds [expr {$check eq "setup" ? $arrival + $margin - $latency : $latency + $margin - $arrival}]
            set value [format %.4f [expr {$seconds * 1e12}]]
          }
          lappend values $value
        }
        if {[join $values ""] ne ""} {
          puts $table "input,$name,tck,$capture,$check,$slew,[join $values ,],,"
        }
      }
    }
  }
}
set_input_transition 0 $timed_inputs

# sta crashed on an arrival read before any slack, so each set of arrivals
# is read after a slack, which brings the timing up to date.
proc output_arrivals {table state} {
  get_property [lindex [all_outputs] 0] slack_max
  foreach port [all_outputs] {
    set pin [port_pin $port]
    set values {}
    foreach corner {max_rise max_fall min_rise min_fall} {
      lappend values [ps [get_property $pin arrival_$corner]]
    }
    puts $table "output,[get_full_name $port],$state,,,,[join $values ,]"
  }
}

# Outputs: the latest and earliest arrivals with derate, and without it to
# place the writer's load dependence.
output_arrivals $table derated
report_clock_latency -include_internal_latency -clocks {clk tck} -digits 4 > $work/latency.rpt
unset_timing_derate
output_arrivals $table func

# TEST MUX MODEL
# The writer makes no arc to lite_clk, a clock that is not on a port. In
# capture the test mux passes clk to the same AXI4-Lite registers, so a second
# model written with test_mode high gives their outputs' load dependence.
delete_generated_clock [get_clocks lite_clk]
set_case_analysis 1 [get_pins u_tap/u_test_mode_buf/Y]
write_timing_model -library_name ivf_engine_capture -cell_name ivf_engine $work/capture.lib
output_arrivals $table capture
close $table
