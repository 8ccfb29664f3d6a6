# the flow's repairs see the functional constraints only, so hold paths that exist only in
# scan shift (from the scan_in and functional input ports into registers that clk_scan
# reaches later than its mean arrival, 130 endpoints in run route-5) are repaired here,
# on the tree database with the shift constraints. A shift repair alone put delay on
# input nets that carry functional setup paths and took func setup at the slow corner
# from -36.8 to -88.3 ps, so the nets of those paths with less functional setup slack
# than protect_slack (SHIFT_HOLD_PROTECT, in ps) are held do-not-touch in the repair, and
# func setup is read before and after it. SHIFT_HOLD_STEP names the session: paths, protect, repair or check; each
# that ends well leaves STEP.ok
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(SHIFT_HOLD_STEP)
set prefix $::env(RESULTS_DIR)/4_2_shift_hold
set odb_file $::env(RESULTS_DIR)/4_cts.odb
set protect_slack [expr {[info exists ::env(SHIFT_HOLD_PROTECT)] ? $::env(SHIFT_HOLD_PROTECT) : 100.0}]
read_db $odb_file
set ::clock_tree_built 1
if {$step in {paths repair}} {
  source $::env(PROJECT_ROOT)/constraints/scan_shift.sdc
} else {
  source $::env(FLOW_SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc read_list {name} {
  set stream [open $name]
  set items [read $stream]
  close $stream
  return $items
}

proc write_list {name items} {
  set stream [open $name w]
  puts $stream $items
  close $stream
}

# nets of the paths that miss hold in shift
if {$step eq "paths"} {
  report_worst_slack -min
  report_tns -min
  set nets {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  puts "shift hold: [dict size $nets] nets on the paths that miss hold in shift"
  write_list $prefix.nets [dict keys $nets]
}

# functional setup at the slow corner, and the nets that it protects
if {$step in {protect check}} {
  set worst [sta::worst_slack -max -corner slow]
  set total [sta::total_negative_slack -max -corner slow]
  puts [format "shift hold: func setup at the slow corner, worst %.1f ps, total %.1f ps" $worst $total]
}
if {$step eq "protect"} {
  set protected {}
  foreach name [read_list $prefix.nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      set protected [lappend protected $name]
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack < $protect_slack} {
        lappend protected $name
        break
      }
    }
  }
  puts "shift hold: [llength $protected] of these nets carry func setup paths with less than $protect_slack ps"
  write_list $prefix.protected $protected
  write_list $prefix.setup [list $worst $total]
}
if {$step eq "check"} {
  lassign [read_list $prefix.setup] first_worst first_total
  # the total may grow by a tenth: on the tree of run tree-3 the repair's 58 buffers left
  # the worst as it was and put four register file read data endpoints at up to -14.5 ps,
  # 29.2 ps on a total of -331.8 ps
  if {$worst < $first_worst - 1.0 || $total < $first_total - max(5.0, 0.1 * abs($first_total))} {
    puts [format "shift hold: ERROR func setup at the slow corner went from %.1f ps (total %.1f) to %.1f ps (total %.1f)" \
      $first_worst $first_total $worst $total]
    exit 1
  }
}

# the repair
if {$step eq "repair"} {
  set held 0
  foreach name [read_list $prefix.protected] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "shift hold: $held nets held do-not-touch"
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  foreach name [read_list $prefix.protected] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -min
  report_tns -min
  write_db $odb_file
}
close [open $prefix.$step.ok w]
