# Setup slack at the input pins of every cell, written to an open record as
# lines of "pin", the pin's name and its worst slack in ps. Pins on clock
# nets and pins without a finite slack are left out. The ECO's hold step
# reads these records to place a chain at a pin on the hold path where the
# endpoint itself has no setup slack to spend (eco_hold.tcl).
proc write_pin_slacks {record} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e5} {
        puts $record [format "pin\t%s\t%.2f" [get_full_name $pin] $slack]
        incr count
      }
    }
  }
  return $count
}
