# A wrong form of the shift mode's scan enable, for make gated-timing-bad:
# the earlier form, which held the scan_en port at 1, so that no clock edge
# passed the clock gates. flow/gated_timing.tcl must fail it.
/set_case_analysis 1 \[get_pins -of_objects \$scan_flops -filter "lib_pin_name == SE"\]/c\
  set_case_analysis 1 [get_ports scan_en]
