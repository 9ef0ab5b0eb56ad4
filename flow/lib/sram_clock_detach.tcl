# The tree builder puts macro clock pins on a tree of their own, which clocks
# an SRAM well before the registers that talk to it. The SRAM clock pins are
# taken off the clock net here and hung on the register tree once it is built.
source $::env(PROJECT_FLOW)/lib/util.tcl

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "SRAM [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list $pin [$net getName]]
  $pin disconnect
}
utl::info FLW 911 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
