# the ECO stage's slew report reader (flow/eco_slew_report.tcl) on a report of OpenSTA's
# form and on two damaged ones: a line of another form, and a pin count that differs from
# the timer's; the reader must return the pins of the first and stop on both others
# run: tclsh tests/cases/eco_slew_report_test.tcl
source [file join [file dirname [info script]] .. .. flow eco_slew_report.tcl]

set good {max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
scan_enable_buffer_219/A                  320.00      346.80     -26.80 (VIOLATED)
u_msg_out_buffer.body_data[5]$_DFFE_PP_/SE
                                           320.00      331.02     -11.02 (VIOLATED)
}
# a report whose row is split in two (a pin name alone on its line) must stop the stage,
# since the reader takes one pin a line
set wrapped $good
set plain {max slew

Pin                                        Limit        Slew       Slack
------------------------------------------------------------------------
scan_enable_buffer_219/A                  320.00      346.80     -26.80 (VIOLATED)
_183214_/Y                                 320.00      321.50      -1.50 (VIOLATED)
}
set failures 0
proc expect_pins {label text count want} {
  global failures
  if {[catch {slew_report_pins $text $count} got]} {
    puts "FAIL $label: the reader stopped: $got"; incr failures
  } elseif {$got ne $want} {
    puts "FAIL $label: read {$got}, expected {$want}"; incr failures
  } else {
    puts "pass $label: [llength $got] pins read"
  }
}
proc expect_stop {label text count} {
  global failures
  if {[catch {slew_report_pins $text $count} got]} {
    puts "pass $label: the reader stopped ($got)"
  } else {
    puts "FAIL $label: the reader returned {$got}"; incr failures
  }
}
expect_pins "report of two pins" $plain 2 {scan_enable_buffer_219/A _183214_/Y}
expect_pins "empty report" "" 0 {}
expect_stop "pin name on a line of its own" $wrapped 2
expect_stop "slack line without VIOLATED" [string map {"-1.50 (VIOLATED)" "-1.50"} $plain] 2
expect_stop "count other than the timer's" $plain 3
# an unknown line beside rows that match the count: only the line check can stop this one
expect_stop "unknown line, count matched" [string map {"------\n" "------\nslew_check_skipped 4\n"} $plain] 2
if {$failures} {
  puts "eco slew report test: $failures failed"
  exit 1
}
puts "eco slew report test: PASS"
