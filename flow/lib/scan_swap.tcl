set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Instances matching SCAN_EXCLUDE stay plain flops (TAP registers, divider).
set exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set exclude $::env(SCAN_EXCLUDE)
}

# FLOPS
# odb cannot swap masters with different pins, so each DFFHQN is rebuilt as
# its SDFH twin under the same name, in the same place. SI follows D until
# the chains are stitched by placement: shift then loads D, and no tie tree
# or new timing path is added.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set d [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set qn [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D] connect $d
  [$scan findITerm SI] connect $d
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $qn
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATES
# Synthesis tied SE low. A tie cell left without loads is removed.
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_en
  if {$tie ne "NULL" && [lsearch -exact $ties $tie] < 0} {
    lappend ties $tie
  }
  incr gates
}
foreach tie $ties {
  set loads 0
  set drivers {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie
  }
}

utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $kept kept, $gates clock gates with SE on scan_en."
