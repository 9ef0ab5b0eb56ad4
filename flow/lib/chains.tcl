# Delay chains in the clock tree: buffers named PREFIX_0, PREFIX_1, ... in
# series, first to last. Used by the tree stage (clock_retune.tcl) and the
# ECO's clock corrections (eco_clock.tcl).

# Buffers of one delay chain, first to last.
proc chain_of {prefix} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] all index]} {
      lappend chain [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
}

# Mean delay of a chain's buffers, or the given default for an empty chain.
proc chain_step {prefix default} {
  set delays {}
  foreach inst [chain_of $prefix] {
    set name [$inst getName]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {![llength $delays]} {
    return $default
  }
  return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Adds or removes buffers at the end of a chain. An empty chain grows from
# the pin that it feeds. A new buffer stands on the last one, and the
# detailed placer moves it aside.
proc adjust_chain {prefix change entry} {
  set block [ord::get_db_block]
  set chain [chain_of $prefix]
  set index [llength $chain]
  set last [lindex $chain end]
  if {$last eq ""} {
    set sink [[$block findInst [file dirname $entry]] findITerm [file tail $entry]]
    set output [$sink getNet]
    set loads [list $sink]
    set location [$sink getAvgXY]
    set location [list [lindex $location 1] [lindex $location 2]]
  } else {
    set output [[$last findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        lappend loads $iterm
      }
    }
    set location [$last getLocation]
  }
  for {} {$change > 0} {incr change -1} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_${index}_y]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set output $net
    incr index
  }
  for {} {$change < 0 && [llength $chain]} {incr change} {
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $last} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    set chain [lrange $chain 0 end-1]
    set last [lindex $chain end]
  }
}
