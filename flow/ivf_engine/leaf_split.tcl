# A clock buffer can end up with a few register sinks far from it, such as
# the lockup latches in the channel under the partitions or the AXI4-Lite
# port registers at the west edge, whose clock slew then passes the 60 ps
# that sign-off allows at the typical corner (141 ps at the slow corner in
# the trial trees of top-cts-10). The tree builder also clusters across the
# list directory: in the V1 trial one buffer east of it drove 13 leaf
# buffers west of it over 195 um of global route, and those leaves came 90
# ps after the rest. So every clock net whose slew at a sink passes 50 ps,
# or whose wire delays a sink by more than 25 ps, is split. Its sinks more
# than 25 um away, or delayed by more than 15 ps, are gathered in groups of
# 30 um, and each group gets a buffer of the same kind at its middle, fed
# from the same net as the original. The group keeps its depth in the tree,
# and the long wire moves ahead of a buffer.
# On the routed database the ECO (eco_clock.tcl) sets ::leaf_split_extracted
# to 1, and the split then runs one pass on the parasitics already read,
# without estimates, and names its buffers from ::leaf_split_prefix. There
# it splits only nets that drive no clock buffer. A group buffer hangs on
# its original's input net, so splitting a net inside the tree lengthens
# the net above it. In the first ECO round two groups on clknet_4_1_0_clk
# raised its wire delay to u_heap_a's SRAM clock stage from 15.9 to 35.5 ps
# (top-signoff-9), and in a second round a group fed from clkbuf_1_1_2_clk's
# net took 85.5 ps at FF and put 777 endpoints under hold (top-signoff-11).
# In release-2 a group buffer 58 um east of the feed net's driver took that
# net to 86.5 fF at FF and 90.8 ps to the leaves on it, and the registers
# behind them missed hold (top-signoff-14). So on the routed database a
# group buffer stays inside the box of its feed net's pins as they were
# before the split, at the point of the box nearest the group's middle, and
# the long wire stays behind the group buffer.
set extracted [expr {[info exists ::leaf_split_extracted] && $::leaf_split_extracted}]
set prefix [expr {[info exists ::leaf_split_prefix] ? $::leaf_split_prefix : "clock_group_"}]
set block [ord::get_db_block]
set slew_limit 50.0
set reach [expr {25 * [$block getDbUnitsPerMicron]}]
set group_size [expr {30 * [$block getDbUnitsPerMicron]}]
if {!$extracted} {
  estimate_parasitics -placement
}

set delay_limit 25.0
set far_master BUFx16f_ASAP7_75t_SL
if {[[ord::get_db] findMaster $far_master] eq "NULL"} {
  utl::error FLW 995 "No clock buffer $far_master."
}
set far_delay 15.0
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# The tree builder's dummy loads (clkload*) are buffers that drive nothing.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

# A second pass takes the nets that the first one lengthened, since a new
# group buffer hangs on its original's input net.
set added 0
set moved 0
set removed 0
set split 0
set held 0
set upsized 0
array unset feed_box
for {set pass 0} {$pass < ($extracted ? 1 : 2)} {incr pass} {
  if {!$extracted} {
    estimate_parasitics -placement
  }
  set slow_nets {}
  set clock_pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */u_macro/clk]]
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      continue
    }
    set net [sta::sta_to_db_net $sta_net]
    if {$extracted && [drives_buffer $net]} {
      continue
    }
    if {[lsearch -exact $slow_nets $net] < 0} {
      lappend slow_nets $net
    }
  }

  # Nets of the tree builder's buffers whose wire delays a sink.
  set long_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(clkbuf_|clock_group_|eco_clock_group_|eco_clock_r[0-9]+_group_)} [[$driver getInst] getName]]} {
      continue
    }
    if {$extracted && [drives_buffer $net]} {
      continue
    }
    set start [get_property [pin_of $driver] arrival_max_rise]
    if {![string is double -strict $start]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set arrival [get_property [pin_of $iterm] arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival - $start > $delay_limit} {
        if {[lsearch -exact $slow_nets $net] < 0} {
          lappend slow_nets $net
        }
        lappend long_nets $net
        break
      }
    }
  }

  foreach net $slow_nets {
    set driver NULL
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set long [expr {[lsearch -exact $long_nets $net] >= 0}]
    set start [get_property [pin_of [$driver findITerm Y]] arrival_max_rise]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$long} {
        set arrival [get_property [pin_of $iterm] arrival_max_rise]
        set is_far [expr {[string is double -strict $arrival] && $arrival - $start > $far_delay}]
      } else {
        set is_far [expr {$distance > $reach}]
      }
      if {$is_far} {
        lappend far [list $distance $x $y $iterm]
      }
    }
    set far [lsort -integer -decreasing -index 0 $far]
    set feed [[$driver findITerm A] getNet]
    if {$extracted && ![info exists feed_box([$feed getName])]} {
      set xs {}
      set ys {}
      foreach iterm [$feed getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
      set feed_box([$feed getName]) [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }

    while {[llength $far]} {
      lassign [lindex $far 0] distance seed_x seed_y
      set group {}
      set rest {}
      foreach entry $far {
        lassign $entry distance x y iterm
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_size} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set far $rest

      set name $prefix$added
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set group_net [odb::dbNet_create $block ${name}_y]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry distance x y iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $group_net
        incr moved
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set held_x $x
      set held_y $y
      if {$extracted} {
        lassign $feed_box([$feed getName]) x0 y0 x1 y1
        set clamped [expr {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1}]
        set held_x [expr {min(max($x, $x0), $x1)}]
        set held_y [expr {min(max($y, $y0), $y1)}]
        incr held $clamped
      }
      $buffer setLocation $held_x $held_y
      $buffer setPlacementStatus PLACED
      incr added
      # A group more than 25 um beyond the box gets the strongest clock
      # buffer in place of its original's kind. In top-signoff-15 a held
      # buffer drove two u_link1 registers 45 um away along the channel
      # above the heap SRAMs, and their clock slew read 67.3 ps at TT
      # against the 60 ps allowed. A repeater at the group's middle met the
      # slew but put the group one stage later: in top-flat-9 and
      # top-flat-10 the latest sinks at FF sat behind one, and core skew at
      # FF in capture and shift read 107.0 ps.
      if {abs($x - $held_x) + abs($y - $held_y) > $reach} {
        $buffer swapMaster [[ord::get_db] findMaster $far_master]
        incr upsized
      }
    }

    # A buffer left without sinks goes.
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  incr split [llength $slow_nets]
}

if {$extracted} {
  utl::info FLW 960 [format "%d clock nets over %.0f ps of slew or %.0f ps of wire delay: %d far sinks moved to %d new buffers, %d of them held inside their feed net's box, %d of those far from their group and upsized, %d buffers left empty removed." \
    $split $slew_limit $delay_limit $moved $added $held $upsized $removed]
  return
}
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
utl::info FLW 960 [format "%d clock nets over %.0f ps of slew or %.0f ps of wire delay: %d far sinks moved to %d new buffers, %d buffers left empty removed; worst clock pin slew now %.1f ps at %s." \
  $split $slew_limit $delay_limit $moved $added $removed $worst $worst_pin]
