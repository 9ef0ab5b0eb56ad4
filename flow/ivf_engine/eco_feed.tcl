# Sourced by eco_clock.tcl, on the extraction at SS, from the third round on.
#
# LATE TREE BUFFERS
# A tree buffer whose input arrives more than ECO_FEED_LATE ps after the
# earliest sink of its net is fed from the nearest driver of another net of
# the same clock that stands no more than ECO_FEED_REACH um farther from it
# than its own, with no macro or partition in the box between them. The
# lateness is the detour: the own driver may stand near with an SRAM
# between them. The other net must drive tree buffers alone, not registers,
# and its earliest sink must arrive within ECO_FEED_WINDOW ps of the
# earliest sink of the buffer's own net, so that the buffer moves to a net
# of its own level and not to one nearer the root.
#
# In rebuild-2-eco2 the buffers east of the list directory's SRAM hung on a
# net whose driver stands west of it. The net was routed round the SRAM,
# 142 um for a span of 35 um, and their 105 registers came 591 ps after the
# clk pin at SS, 60 ps after any other register, which set the flat core
# skew in every mode (top-flat-11). The nets of the same level east of the
# SRAM start 48 ps earlier, since their own feed is not routed round it.
# The tree's other late buffers, 26 to 47 ps after their nets' earliest
# sinks in the same design, stay where they are.

# The net that a chain of buffers starts from: a port's net or the output
# of the first cell that is not a buffer.
proc feed_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc feed_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc feed_distance {a b} {
  lassign [feed_centre $a] ax ay
  lassign [feed_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Whether the box between two cells' centres is clear of every macro and
# partition, so that a straight feed between them needs no detour.
proc feed_clear {a b} {
  lassign [feed_centre $a] ax ay
  lassign [feed_centre $b] bx by
  foreach macro $::feed_macros {
    lassign $macro x0 y0 x1 y1
    if {min($ax, $bx) < $x1 && max($ax, $bx) > $x0 && min($ay, $by) < $y1 && max($ay, $by) > $y0} {
      return 0
    }
  }
  return 1
}
set ::feed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::feed_macros [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}

proc feed_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# Every clock net driven by a buffer, with its driver, its root and the
# buffers among its sinks.
set feed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] == 0} {
    continue
  }
  set tree 1
  foreach iterm $sinks {
    if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 0
    }
  }
  set earliest 1e9
  foreach iterm $sinks {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set earliest [expr {min($earliest, $arrival)}]
    }
  }
  lappend feed_nets [list $net $driver [feed_root $net] $sinks $tree $earliest]
}

set feed_moves {}
foreach entry $feed_nets {
  lassign $entry net driver root sinks tree earliest
  foreach iterm $sinks {
    set sink [$iterm getInst]
    if {![string match BUF* [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set late [expr {[feed_arrival $sink A] - $earliest}]
    if {$late <= $::env(ECO_FEED_LATE)} {
      continue
    }
    set own [feed_distance $driver $sink]
    set best ""
    set best_distance [expr {$own + $::env(ECO_FEED_REACH)}]
    set near {}
    foreach other $feed_nets {
      lassign $other other_net other_driver other_root other_sinks other_tree other_earliest
      if {$other_net ne $net && $other_root eq $root && $other_tree} {
        lappend near [list [feed_distance $other_driver $sink] [$other_net getName] $other_earliest]
      }
      if {$other_net eq $net || $other_root ne $root || !$other_tree
          || abs($other_earliest - $earliest) > $::env(ECO_FEED_WINDOW) || ![feed_clear $other_driver $sink]} {
        continue
      }
      set distance [feed_distance $other_driver $sink]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $other_net
      }
    }
    if {$best eq ""} {
      utl::info FLW 1005 [format "Feed: %s, %.1f ps after the earliest sink of %s (%.1f ps, driver %.1f um away), stays; nearest drivers: %s." \
        [$sink getName] $late [$net getName] $earliest $own \
        [join [lmap item [lrange [lsort -real -index 0 $near] 0 2] {format "%s %.1f um, earliest sink %.1f ps" [lindex $item 1] [lindex $item 0] [lindex $item 2]}] "; "]]
    }
    if {$best ne ""} {
      lappend feed_moves [list $iterm $best]
      utl::info FLW 1001 [format "Feed: %s, %.1f ps after the earliest sink of %s (driver %.1f um away), to %s (driver %.1f um away)." \
        [$sink getName] $late [$net getName] $own [$best getName] $best_distance]
    }
  }
}
foreach move $feed_moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
utl::info FLW 1002 "Feed: [llength $feed_moves] tree buffers moved to a nearer driver."
