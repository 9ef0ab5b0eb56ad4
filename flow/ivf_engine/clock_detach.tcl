# SRAM CLOCKS
source $::env(PROJECT_FLOW)/lib/sram_clock_detach.tcl

# DIVIDER CLOCK
# The AXI4-Lite tree hangs below the divider register, so on a leaf of the
# core tree its registers would be clocked a whole core tree late. The
# register's clock pin comes off the net here and is tapped after the tree
# is built, at the level where the two trees end together.
set divider [[ord::get_db_block] findInst u_csr/u_div/u_ff]
set ::divider_clock_pin [$divider findITerm CLK]
set ::divider_clock_net [[$::divider_clock_pin getNet] getName]
$::divider_clock_pin disconnect

# PARTITION CLOCKS
# The tree builder reached the partitions' clock pins after the top's
# registers, where the partitions' own trees need them about 240 ps before.
# The pins come off the net here and get a branch of their own once the
# tree is built (partition_clock.tcl).
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ivf_part"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::partition_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
