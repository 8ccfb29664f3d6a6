source $::env(FLOW_SCRIPTS)/clock_reroute.tcl

# slew and capacitance repair on global-route parasitics, without the timing repair of the
# stock flow: in run route-1 the router's detours left 352 pins over the slew limit (long
# scan and data nets), while the stock setup and hold repair at this stage took 80 minutes
# and its incremental reroute after legalisation did not end within 35 more (run of
# commit a24de47, stopped). Hold stays with the repair after the tree.
puts "global route: slew and capacitance repair on global-route parasitics"
estimate_parasitics -global_routing
# the scan enable tree, which reaches every scan flop and gate copy, is repaired too
# (gate copy SE pins at 492 ps of slew at SS in the first run with this hook)
# the repair aims at 68% of the slew limit: sign-off's extraction read up to 45% more slew
# than this estimate on long nets of many pins (run route-4), and at 80% seven pins on nets
# of 100 to 122 um came out 30% above it, up to 333 ps against 320 (run route-8)
source $::env(FLOW_SCRIPTS)/resize_scan_enable.tcl
repair_design -verbose -slew_margin 32 -cap_margin 10
source $::env(FLOW_SCRIPTS)/restore_scan_enable.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# hold repair on global-route parasitics (GRT_HOLD_REPAIR, on in the flow settings): the
# repair after the tree leaves misses of up to 55 ps here, which hold buffers at this stage
# mend in about 25 minutes without the setup repair of the stock flow (run route-4)
if {[info exists ::env(GRT_HOLD_REPAIR)] && $::env(GRT_HOLD_REPAIR)} {
  puts "global route: hold repair on global-route parasitics"
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
  global_route -start_incremental
  repair_timing -hold -setup_margin 0 -hold_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
