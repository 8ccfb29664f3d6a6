set block [ord::get_db_block]

# enable and scan enable nets of the gate copies, repaired ahead of the trunk restore,
# which marks the regional gates do-not-touch
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/resize_scan_enable.tcl
repair_design
source $::env(FLOW_SCRIPTS)/restore_scan_enable.tcl

source $::env(FLOW_SCRIPTS)/trunk_restore.tcl

# leaf nets back to ordinary clock nets for routing
foreach name [concat $::clock_leaf_nets $::clock_feed_nets] {
  [$block findNet $name] clearSpecial
}

# the builder leaves every clock ideal when it builds no net itself, and the skew balance
# below reads propagated arrivals, so the constraints are read with the tree marked built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# repeaters on long clock wires below the trunk
source $::env(FLOW_SCRIPTS)/clock_repeaters.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/cts_skew.tcl

# every clock pin of a register, gate and macro must still be on a net
set open_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || ([[$term getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF|DLL|ICG)} [$master getName]])} {
      if {[$term getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
if {[llength $open_pins]} {
  error "post cts: [llength $open_pins] clock pins left open: [lrange $open_pins 0 4]"
}

# a net named like an instance breaks the netlist that the simulators and sign-off read
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "post cts: $renamed nets renamed apart from instances"

# port delays follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/trunk_report.tcl

# hold buffers may use the kit's delay cells, which the platform bars with its xp cells;
# POST_CTS_REPAIR=0 leaves out the repair, for clock tree studies only
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
# The buffer cap is raised from the resizer's 20%: with both corners loaded, the clk_ctl
# capture of ctl_phase reads a hold miss that sign-off, one corner at a time, does not see,
# and the repair adds buffers against it until the cap stops the flow (15,489 buffers at
# 18,240 iterations on the tree of commit b8cd82d)
if {![info exists ::env(POST_CTS_REPAIR)] || $::env(POST_CTS_REPAIR)} {
  repair_timing_helper -max_buffer_percent 35
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/trunk_report.tcl
