source $::env(PROJECT_FLOW)/lib/scan_stitch.tcl

# Timing-driven placement buffers and the lockup latches need their supply pins joined.
global_connect
