# the pins of OpenSTA's "report_check_types -max_slew -violators" text, read line by line;
# a line of another form, or a pin count other than the count that the timer gives, stops
# the ECO stage (tests/cases/eco_slew_report_test.tcl feeds it a damaged report)
proc slew_report_pins {text count} {
  set pins {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^(max slew|Pin +Limit +Slew +Slack|-+)$} [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "eco: slew report line not read: $line"
    }
    lappend pins $pin
  }
  if {[llength $pins] != $count} {
    error "eco: [llength $pins] slew violations read, $count counted"
  }
  return $pins
}
