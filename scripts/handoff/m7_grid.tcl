read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set output [open $::env(HANDOFF_GRID) w]
puts $output "dbu [$block getDefUnits]"
puts $output "die_x [[$block getDieArea] xMax]"
puts $output "die_y [[$block getDieArea] yMax]"
puts $output "first [lindex $tracks 0]"
puts $output "pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]"
puts $output "count [llength $tracks]"
puts $output "period $::env(M7_RESERVED_PERIOD)"
puts $output "width [$m7 getWidth]"
puts $output "spacing [$m7 getSpacing]"
close $output
