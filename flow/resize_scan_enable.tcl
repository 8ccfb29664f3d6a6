# case analysis hides scan_en and scan_mode from repair_design, which would leave the
# enable of every scan flop and clock gate on one unbuffered net, and scan_mode unbuffered
# from its west pin to the root multiplexer (461 ps of slew at SS in run route-4); both are
# lifted for the repair and set again afterwards by restore_scan_enable.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
