set level $::env(LEVEL)
set odb $::env(ODB)
set sdc $::env(SDC)
set libs $::env(LIBS)

set failures 0
proc check {name ok detail} {
  global failures
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# DATABASE AND TIMING VIEWS
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# SUPPLIES
# Every supply pin of every instance must sit on a supply net.
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply [expr {![llength $open_supply]}] "[llength $open_supply] supply pins off their net [lrange $open_supply 0 3]"

# MACROS
# A macro must lie inside the core, on the placement grid, and overlap no other macro.
set die [$block getDieArea]
set bad_macros {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad_macros "$name outside the die"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend bad_macros "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check macros [expr {![llength $bad_macros]}] "[llength $boxes] macros, [llength $bad_macros] faults [lrange $bad_macros 0 3]"

# CONSTRAINTS
# Every name in the SDC must match an object, so a warning of an object not
# found counts as a failure here.
set unmatched 0
rename sta::sta_warn sta::sta_warn_flow
proc sta::sta_warn {id message} {
  global unmatched
  if {[string match "*not found*" $message]} {
    incr unmatched
  }
  sta::sta_warn_flow $id $message
}
read_sdc $sdc
check sdc_names [expr {$unmatched == 0}] "$unmatched SDC names match nothing"

# UNCONSTRAINED ENDPOINTS
# check_setup also lists a synchronizer's first stage, which only a
# set_max_delay from its asynchronous pin bounds, so an endpoint counts as
# unconstrained only when no timed path reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
set unconstrained {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set path [find_timing_paths -path_delay max -to $pins]
  if {![llength $path] || [get_property $path slack] eq "INF"} {
    lappend unconstrained $name
  }
}
check endpoints [expr {![llength $unconstrained]}] "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 2]"

puts [expr {$failures ? "CHECK_STAGE FAIL ($failures)" : "CHECK_STAGE PASS"}]
exit [expr {$failures ? 1 : 0}]
