# clock nets routed again on the settled usage
# the global router keeps the detours that it takes while its first iterations overflow;
# on the tree database of run route-14 the westward trunk arms, two bank group 0 feeds and
# a region net came out at up to twice their half-perimeter, and the same nets routed with
# no signal net present ran straight. The incremental router takes only nets whose pins
# changed gcell, so the clock drivers are moved by one gcell and back, and every clock net
# is routed twice with the signal nets in place; the placement ends as it was
set block [ord::get_db_block]
set clock_drivers {}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set clock_drivers [$term getInst] 1
    }
  }
}

set gcell_x [[$block getGCellGrid] getGridX]
set gcell_pitch [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set shift [expr {int(ceil(double($gcell_pitch) / $site_width)) * $site_width}]
puts "clock reroute: $clock_nets clock nets, [dict size $clock_drivers] drivers moved by [expr {$shift / double([$block getDefUnits])}] um and back"

foreach step [list $shift [expr {-$shift}]] {
  global_route -start_incremental
  foreach inst [dict keys $clock_drivers] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_reroute.rpt
}
