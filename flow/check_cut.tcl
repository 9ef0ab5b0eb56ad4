# A Tcl error anywhere below still ends the run with a verdict and a nonzero
# exit.
if {[catch {

set failures {}
proc check {name ok detail} {
  global failures report
  set line [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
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
foreach name {FLOW_HOME TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF CORNER MODE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func bist}} {
  error "unknown mode $mode, expected func or bist (the modes with the cut)"
}
if {$corner ni {slow fast}} {
  error "unknown corner $corner, expected slow or fast"
}
set root [file dirname [file dirname [file normalize [info script]]]]
set constraints $root/constraints/ivf_engine.sdc
if {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) ne ""} {
  set constraints [file normalize $::env(CONSTRAINTS)]
}
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $constraints] {
  if {![file readable $file]} {
    error "input file $file is missing"
  }
}
file mkdir $::env(OUT)
set report [open $::env(OUT)/check_cut.rpt w]
note "hold cut of the scan crossings, ivf_engine, mode $mode, corner $corner, constraints $constraints"

# LIBRARIES AND NETLISTS, as flat timing reads them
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
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_2048x39} {
  read_liberty $nldm/$macro.lib
}
suppress_msg 198
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ivf_engine
set partitions {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set instance [get_cells -quiet $name]
  if {$instance ne "" && [get_property $instance is_hierarchical]} {
    lappend partitions $name
  }
}
if {[llength $partitions] != 4} {
  error "[llength $partitions] of 4 partitions linked to the ivf_part netlist"
}
read_spef $::env(TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(PART_SPEF)
}

# CONSTRAINTS
# Every hold exception that names -through is held back, so that the paths
# it names can be timed before it is applied.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set held {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  global held
  if {"-hold" in $args && "-through" in $args} {
    lappend held $args
  } else {
    # OpenSTA reads the caller's command as a list, so it is built as one.
    uplevel 1 [linsert $args 0 sdc_set_false_path]
  }
}
source $constraints
rename set_false_path {}
rename sdc_set_false_path set_false_path
set_propagated_clock [all_clocks]
suppress_msg 1010

# In one session, a query with -through after an unfiltered search returned
# no path where a fresh search found 18, so every query here
# starts from fresh arrivals.
proc path_ends {args} {
  sta::arrivals_invalid
  return [find_timing_paths -path_delay min {*}$args -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# The scan inputs: every SI pin, and the partitions' scan_in pins.
set scan_inputs [concat [get_pins -hierarchical -filter "lib_pin_name == SI"] [get_pins u_part*/scan_in*]]
set scan_in_ports [get_ports -quiet scan_in*]
note "[llength $scan_inputs] scan inputs, [llength $scan_in_ports] scan_in ports, [llength [get_cells -quiet scan_lockup_*]] lockup latches"

# BEFORE THE CUT
check found [expr {[llength $held] > 0}] "[llength $held] hold exceptions with -through in mode $mode"
set covered 0
set outside {}
set worst ""
foreach cut $held {
  set query {}
  foreach {option value} [lsearch -all -inline -not -exact $cut -hold] {
    if {$option ni {-from -through -to}} {
      error "exception option $option is not read by this check"
    }
    lappend query $option $value
  }
  foreach path_end [path_ends {*}$query] {
    incr covered
    # The property is in the user's time unit, ps.
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set start [get_property [get_property $path_end startpoint] full_name]
    if {![string match scan_lockup_*/* $start]} {
      lappend outside "$start to [get_property [get_property $path_end endpoint] full_name]"
    }
  }
}
set worst_text [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
check covers [expr {$covered > 0}] "$covered endpoints with hold paths that the exceptions name, worst slack $worst_text without them"
check launch [expr {$covered > 0 && ![llength $outside]}] "[llength $outside] of $covered named endpoints launched elsewhere than at a lockup latch[examples $outside]"

# WITH THE CUT
foreach cut $held {
  eval [linsert $cut 0 set_false_path]
}
set left {}
foreach path_end [path_ends -from [get_clocks lite_clk] -through $scan_inputs -to [get_clocks clk]] {
  lappend left "[get_property [get_property $path_end startpoint] full_name] to [get_property [get_property $path_end endpoint] full_name]"
}
check crossings [expr {![llength $left]}] "[llength $left] hold paths from lite_clk to clk through a scan input left[examples $left]"
set ports 0
if {[llength $scan_in_ports]} {
  set ports [llength [path_ends -from $scan_in_ports -to [get_clocks lite_clk]]]
}
check ports [expr {$ports > 0}] "$ports AXI4-Lite registers keep a hold check from a scan_in port"

# VERDICT
if {[llength $failures]} {
  note "CUT_CHECK FAIL: [join $failures {; }]"
  close $report
  exit 1
}
note "CUT_CHECK PASS"
close $report

} message]} {
  puts $::errorInfo
  set line "CUT_CHECK FAIL: Tcl error: $message"
  puts $line
  if {[info exists report]} {
    puts $report $line
    close $report
  }
  exit 1
}
