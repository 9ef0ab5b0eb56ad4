# A Tcl error anywhere below still ends the run with a verdict and a nonzero exit.
if {[catch {

set failures {}
proc check {name ok detail} {
  global failures report
  set line [format "%s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    lappend failures "$name ($detail)"
  }
}

proc note {line} {
  global report
  puts $line
  puts $report $line
}

proc examples {names} {
  if {![llength $names]} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}

# INPUTS
foreach name {FLOW_HOME TOP_NETLIST PART_NETLIST CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func shift capture bist}} {
  error "unknown mode $mode, expected func, shift, capture or bist"
}
if {$corner ni {slow fast}} {
  error "unknown corner $corner, expected slow or fast"
}
file mkdir $::env(OUT)
set report [open $::env(OUT)/flat_timing.rpt w]
note "flat timing of ivf_engine, mode $mode, corner $corner"

set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set part_spef [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
if {($top_spef eq "") != ($part_spef eq "")} {
  error "TOP_SPEF and PART_SPEF must be given together"
}
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $top_spef $part_spef] {
  if {$file ne "" && ![file readable $file]} {
    error "input file $file is missing"
  }
}

# LIMITS
# The specification's insertion delay from the clk port is 595 ps to a core
# sink and 714 ps to a lite_clk sink, with 100 ps of skew. The environment
# can tighten them, never loosen them.
set limits {CORE_LATENCY_LIMIT 595.0 LITE_LATENCY_LIMIT 714.0 SKEW_LIMIT 100.0}
dict for {name value} $limits {
  if {[info exists ::env($name)]} {
    if {![string is double -strict $::env($name)] || $::env($name) > $value} {
      error "$name=$::env($name) is not a number of at most $value"
    }
    dict set limits $name $::env($name)
  }
}

# LIBRARIES
# The SIMPLE libraries have timing groups on output ports, which the reader
# warns about by the dozen.
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set cell_libs {}
foreach file [lsort [glob -nocomplain $nldm/*_${kit_corner}_*]] {
  if {![regexp {SRAM|FAKE|250407} [file tail $file]]} {
    lappend cell_libs $file
  }
}
if {![llength $cell_libs]} {
  error "no $kit_corner cell libraries in $nldm"
}
foreach file $cell_libs {
  read_liberty $file
}

# The SRAMs have a typical view only, which the constraints derate.
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_2048x39} {
  read_liberty $nldm/$macro.lib
}

# NETLISTS
# Tap and fill cells have no timing view and are linked as empty black boxes,
# one warning each. A black box with pins fails below.
suppress_msg 198
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ivf_engine

set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set instance [get_cells -quiet $name]
  if {$instance ne "" && [get_property $instance ref_name] eq "ivf_part" && [get_property $instance is_hierarchical]} {
    lappend partitions $name
  }
}
check partitions [expr {[llength $partitions] == 4}] "[llength $partitions] of 4 instances linked to the ivf_part netlist"

set black_boxes {}
set physical 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ni {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend black_boxes [get_full_name $instance]
  } else {
    incr physical
  }
}
check link [expr {![llength $black_boxes]}] "[llength $black_boxes] instances without a timing view[examples $black_boxes], $physical cells without pins left out"

# PARASITICS
if {$top_spef eq ""} {
  note "NOTE no parasitics: TOP_SPEF and PART_SPEF are not given, so every wire load is zero"
} else {
  read_spef $top_spef
  foreach name $partitions {
    read_spef -path $name $part_spef
  }

  # Ports and pins that drive nothing have no parasitics in the SPEF and
  # are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set total -1
  set partial -1
  set missing {}
  set unconnected 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> total]} {
      set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]

      # An output pin without a net, such as that of the tree builder's dummy
      # loads (clkload*), gives the net NULL rather than an empty list.
      if {$pin ne "" && $net in {"" NULL}} {
        incr unconnected
      } elseif {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] > ($pin ne "")} {
        lappend missing $name
      }
    }
  }
  set idle [expr {$total - [llength $missing] - $unconnected}]
  check parasitics [expr {$total >= 0 && $partial == 0 && ![llength $missing]}] \
    "[llength $missing] driven nets without parasitics[examples $missing], $partial partly annotated, $unconnected unconnected outputs, $idle drivers of nothing"
}

# CONSTRAINTS
# The constraints select the mode from SIGNOFF_MODE, and with clock_tree_built
# they take the port budgets from the registers' mean clock arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/constraints/ivf_engine.sdc

set_propagated_clock [all_clocks]

# SETUP AND HOLD
# OpenSTA warns at every report that tck shares no period with the core
# clocks. The constraints bound those crossings, so the warning is left out.
suppress_msg 1010
foreach {check side} {setup max hold min} {
  if {![llength [find_timing_paths -path_delay $side -group_path_count 1]]} {
    check $check 0 "no constrained path"
    continue
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  check $check [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $failing]
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
  note [string trimright [sta::redirect_string_end]]
  report_checks -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} > $::env(OUT)/$check.rpt
}

# CLOCK INSERTION DELAY AND SKEW
# A sink's latency is the late arrival of the rising clock edge at its clock
# pin (pin property arrival_max_rise), derate included, and counts from the
# clk port, through the divider for lite_clk. Skew is the spread of these
# late arrivals over the sinks of one clock. Clock gates are not sinks. The
# TAP registers on tck are asynchronous at 25 MHz and have no limit.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the time unit is not 1 ps"
}
set judged [dict create clk CORE_LATENCY_LIMIT]
if {$mode in {func bist}} {
  dict set judged lite_clk LITE_LATENCY_LIMIT
}

# The divider register is the root of the lite_clk tree and is tapped early
# on the core tree on purpose, so it is no core sink.
set divider u_csr/u_div/u_ff/CLK
set sinks {}
set unclocked {}
set shared {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name $pin] eq $divider} {
    note "NOTE $divider, the root of the lite_clk tree, is left out of the clk limits"
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
  } elseif {[llength $clocks] > 1} {
    lappend shared [get_full_name $pin]
  } else {
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
  }
}
check sink_clocks [expr {![llength $unclocked] && ![llength $shared]}] \
  "[llength $unclocked] register clock pins without a clock[examples $unclocked], [llength $shared] with several[examples $shared]"

set other_clocks [dict keys [dict remove $sinks {*}[dict keys $judged] tck]]
check known_clocks [expr {![llength $other_clocks]}] "[llength $other_clocks] clocks without a limit[examples $other_clocks]"
if {[dict exists $sinks tck]} {
  note "NOTE [llength [dict get $sinks tck]] TAP registers on tck are left out of the insertion and skew limits (asynchronous, 25 MHz)"
}

set arrivals [open $::env(OUT)/clock_arrivals.csv w]
puts $arrivals "clock,pin,arrival_ps"
dict for {clock limit_name} $judged {
  if {![dict exists $sinks $clock]} {
    check ${clock}_sinks 0 "no sink found"
    continue
  }

  # A rising edge can be lost on the way, for example where case analysis
  # leaves a clock gate with a falling arc only.
  set groups {}
  set no_edge {}
  set latest {-1e30 ""}
  set earliest {1e30 ""}
  foreach pin [dict get $sinks $clock] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    puts $arrivals "$clock,$name,$arrival"
    if {![string is double -strict $arrival] || abs($arrival) > 1e29} {
      lappend no_edge $name
      continue
    }
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }

    set level [lindex [split $name /] 0]
    if {$level ni $partitions} {
      set level top
    }
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "SRAMs" : "registers"}]
    set group "$level $kind"
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 $arrival $arrival]
    }
    lassign [dict get $groups $group] count low high
    dict set groups $group [list [incr count] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  set measured [expr {[llength [dict get $sinks $clock]] - [llength $no_edge]}]
  check ${clock}_edges [expr {![llength $no_edge] && $measured > 0}] \
    "$measured sinks measured, [llength $no_edge] without a rising clock edge[examples $no_edge]"
  if {!$measured} {
    continue
  }

  note [format "%s: latest %.1f ps at %s, earliest %.1f ps at %s" $clock {*}$latest {*}$earliest]
  note [format "  %-18s %7s %9s %9s" group sinks earliest latest]
  foreach group [lsort [dict keys $groups]] {
    note [format "  %-18s %7d %9.1f %9.1f" $group {*}[dict get $groups $group]]
  }

  if {$clock eq "clk"} {
    set missing {}
    foreach name $partitions {
      if {![dict exists $groups "$name registers"]} {
        lappend missing $name
      }
    }
    check clk_partitions [expr {[llength $partitions] == 4 && ![llength $missing]}] \
      "[expr {[llength $partitions] - [llength $missing]}] partitions with clk sinks[examples $missing]"
  }

  set limit [dict get $limits $limit_name]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  check ${clock}_latency [expr {[lindex $latest 0] <= $limit}] [format "latest %.1f ps, limit %.1f ps" [lindex $latest 0] $limit]
  check ${clock}_skew [expr {$skew <= [dict get $limits SKEW_LIMIT]}] [format "skew %.1f ps, limit %.1f ps" $skew [dict get $limits SKEW_LIMIT]]
}
close $arrivals

# VERDICT
if {$top_spef eq ""} {
  note "NOTE timed without parasitics"
}
if {[llength $failures]} {
  note "FLAT_TIMING FAIL: [join $failures {; }]"
  close $report
  exit 1
}
note "FLAT_TIMING PASS"
close $report

} message]} {
  puts $::errorInfo
  set line "FLAT_TIMING FAIL: Tcl error: $message"
  puts $line
  if {[info exists report]} {
    puts $report $line
    close $report
  }
  exit 1
}
