# Sourced by eco_clock.tcl from the third round on.
#
# INPUT PORT BUFFERS
# The buffer that an input port drives goes to the port's pin when it
# stands more than ECO_PORT_NEAR um from it, so that the chip's driver sees
# a short wire. In rebuild-2-eco2, 452 inputs reached their first buffer
# over 15 to 127 um of wire, up to 15.9 fF. The timing model lumps that wire
# into the pin's capacitance, which its driver sees in full, while flat
# timing sees the wire's resistance shield part of it: the model's input
# holds came up to 17.7 ps optimistic against flat timing (model-check-7).
# The clock ports keep their tree's first buffer where the tree put it.
set port_moves 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk jtag_tck}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
  if {$distance <= $::env(ECO_PORT_NEAR)} {
    continue
  }
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_moves
}
utl::info FLW 1003 "Input ports: $port_moves buffers moved to their pins."
