source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_FLOW)/lib/util.tcl

load_design $::env(ECO_STEM)_trim.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# ROUTING
# Every wire is taken off and the die is routed again, but the nets that the
# ECO did not touch, the clock tree's among them, get back the guides of the
# database that the round started from, so that the router routes them as
# the flow's route did. Only the nets that the ECO touched get new guides.
#
# Three routes of this step before this one said why:
# - top-eco-4 kept the old wires with the guides in the database. Each ECO
#   session opens with global_route -start_incremental, which in a new
#   session routes the whole die again and writes every net's guides, so
#   the guides no longer matched the wires: the router found 12,972 nets
#   whose guides miss a pin and stopped with a segmentation fault.
# - top-eco-5 and top-eco-6 took every wire off and routed the whole die
#   afresh. The new route moved the top's clock sinks by 10.7 ps (one
#   standard deviation) at FF, more than the ECO's margins, so each round's
#   result missed what its sessions had repaired.
# - top-eco-7 kept the wires of the untouched nets and gave them back their
#   old guides. The global route then routed only the 5,530 nets without
#   wires, and saw none of the kept wires' use, and the installed detailed
#   router assigned tracks to every net again over the kept wires: its first
#   pass counted 1.8 million violations at half way, against 12,472 in the
#   flow's route, and was stopped.

# A net's pins as instance and pin names, and a cell's master and place,
# to compare the two databases by name.
proc net_terms {net} {
  set terms [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend terms [list PIN [$bterm getName]]
  }
  return [lsort $terms]
}
# A threshold swap keeps the cell's layout (cell_layout in util.tcl).
proc cell_place {inst} {
  return [cell_layout $inst]
}

# SLEW BEFORE THE ROUTE
# The slow session repairs on the capture mode's constraints, where scan_en
# is held by case analysis, and the first round's fresh route left the
# scan_en tree's nets into u_link1 at 360 ps against the 320 ps limit. So
# slew and capacitance are repaired once more here, on placement estimates
# and the flow's constraints, where scan_en is free, with the ECO's margins.
array set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_terms $net]
  }
}
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [cell_place $inst]
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
detailed_placement -max_displacement {200 100}
global_connect
check_placement -verbose

# Nets whose pins changed here, and nets on cells that were added, resized
# or moved here, lose their wires as in the sessions before.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_terms $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![info exists cells_before($cell)] || $cells_before($cell) ne [cell_place $inst]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr nets
  }
}
utl::info FLW 969 "ECO route: slew repair changed $nets nets."

# NETS TO KEEP
# A net keeps its guides only where the round's input database has the same
# net with a wire and guides, on the same pins, and every cell on it has the
# same layout there (cell_layout). Whether the net still has its wire here
# is not asked: the sessions' incremental global routes take the wires off
# every net on a resized cell, a threshold swap's too, and in top-eco-16
# 258 swapped cells left 1,020 nets without wires, which then took new
# guides. Every wire is then taken off, so that the router routes every net
# from its guides. The wires that the sessions kept are not fit to stay in
# any case: each session wrote its database after an extraction, which
# orders the wires again and drops the router's patch rectangles
# (eco_droute.tcl, RESULT).
set input_db [odb::dbDatabase_create]
odb::read_db $input_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set input_block [[$input_db getChip] getBlock]
set kept {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set old [$input_block findNet [$net getName]]
  set keep [expr {$old ne "NULL" && [$old getWire] ne "NULL" && [llength [$old getGuides]] > 0
                  && [net_terms $old] eq [net_terms $net]}]
  if {$keep} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set old_inst [$input_block findInst [$inst getName]]
      if {$old_inst eq "NULL" || [cell_place $old_inst] ne [cell_place $inst]} {
        set keep 0
        break
      }
    }
  }
  if {$keep} {
    lappend kept $net
  } else {
    incr routed
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 968 "ECO route: [llength $kept] nets keep their guides, $routed nets get new ones; every wire taken off."

# Pin access as the flow's global route step computes it: the first round's
# route, without it, left 56,138 V1 vias that M2 does not enclose by the
# kit's 5 nm (V1.M2.EN.2 in sign-off's deck), which the router did not count.
set access_args ""
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

# The global route routes every net, so that the new guides of the touched
# nets are found with the whole die's use, and the kept nets then get back
# the guides of the input database.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set guides 0
foreach net $kept {
  $net clearGuides
  foreach guide [[$input_block findNet [$net getName]] getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer $layer
    if {[$guide getViaLayer] ne "NULL"} {
      set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    }
    set copy [odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]]
    $copy setIsJumper [$guide isJumper]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    incr guides
  }
}
utl::info FLW 970 "ECO route: $guides guides of [llength $kept] kept nets restored."
odb::dbDatabase_destroy $input_db

# The detailed route runs in a session of its own on this database
# (eco_droute.tcl), as the flow runs it after its global route step.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_grt.odb
