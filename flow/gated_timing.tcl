# A Tcl error anywhere below still ends the run with a verdict and a nonzero exit.
if {[catch {

# INPUTS
foreach name {FLOW_HOME NETLIST SPEF CONSTRAINTS MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(CONSTRAINTS)] {
  if {![file readable $file]} {
    error "input file $file is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "unknown corner $corner, expected slow or fast"
}
file mkdir $::env(OUT)
set report [open $::env(OUT)/gated_timing.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}
line "registers behind clock gates in ivf_part, mode $mode, corner $corner"

# LIBRARIES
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
foreach macro {fakeram7_64x256 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}

# DESIGN
suppress_msg 198
read_verilog $::env(NETLIST)
link_design ivf_part
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# GATED REGISTERS
# From each clock gate's output through the tree's buffers and inverters to
# the registers' clock pins.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $gates]} {
  error "no clock gates in $::env(NETLIST)"
}
set registers {}
foreach gate $gates {
  set front [get_pins -of_objects $gate -filter "direction == output"]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set type [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|HB)} $type]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        } elseif {[get_property $load lib_pin_name] eq "CLK"} {
          dict set registers [get_full_name $cell] $type
        }
      }
    }
    set front $next
  }
}
line "[llength $gates] clock gates, [dict size $registers] registers behind them"
if {![dict size $registers]} {
  error "no register found behind the clock gates"
}

# HOLD AND SETUP AT THE DATA PINS
# Every D and SI pin of a gated register must have a check, and the worst
# of each kind is reported.
set endpoints {}
dict for {name type} $registers {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin lib_pin_name] in {D SI}} {
      lappend endpoints $pin
    }
  }
}
suppress_msg 1010
set untimed 0
foreach {check side} {hold min setup max} {
  set timed 0
  set failing 0
  set worst ""
  set worst_pin ""
  foreach pin $endpoints {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      continue
    }
    incr timed
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  set missing [expr {[llength $endpoints] - $timed}]
  incr untimed $missing
  line [format "%-5s %d of %d D and SI pins timed, %d untimed, %d failing, worst %s ps at %s" $check $timed \
    [llength $endpoints] $missing $failing [expr {$worst eq "" ? "none" : [format %.1f $worst]}] \
    [expr {$worst_pin eq "" ? "-" : $worst_pin}]]
}
close $report
if {$untimed} {
  puts "FAIL $untimed checks missing at the data pins of gated registers"
  exit 1
}
puts "PASS every data pin of a gated register is timed"

} message]} {
  puts "FAIL Tcl error: $message"
  exit 1
}
exit 0
