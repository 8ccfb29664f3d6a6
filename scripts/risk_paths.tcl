proc fatal {message} {
  puts "risk-paths: ERROR $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fatal "$name is not set"
  }
  return $default
}

set corner [setting RISK_CORNER]
set odb_file [setting RISK_ODB]
set spef_file [setting RISK_SPEF]
set platform [setting PLATFORM_DIR]
set select_pattern [setting RISK_SELECT u_tx_classifier.line_select*]
set sdc_file [file normalize constraints/func.sdc]
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    fatal "cannot read $file"
  }
}
if {$corner ni {SS FF}} {
  fatal "corner $corner is neither SS nor FF"
}

# libraries of one corner, as the clock report loads them
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fatal "no single $group $flavour $corner library in $platform"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fatal "cannot read $library"
  }
  read_liberty $library
}

read_db $odb_file
if {[ord::get_db_block] eq "NULL"} {
  fatal "$odb_file holds no block"
}
read_spef $spef_file
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fatal "cannot read $sdc_file: $message"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc name {object} {
  get_full_name $object
}

proc data_pins {cells} {
  lmap cell $cells { get_pins [name $cell]/D }
}

proc path_ends {through to delay} {
  find_timing_paths -through $through -to $to -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint
}

proc verdict {slack} {
  expr {$slack < 0 ? "VIOLATED" : "MET"}
}

# paths are searched with -through and -to after the full search, since on the routed
# database a -from search had not ended after 30 minutes, nor a -through search that ran
# before the full one after 10 minutes
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# node select registers
set select_cells [get_cells -quiet $select_pattern]
if {[llength $select_cells] == 0} {
  fatal "no register matches $select_pattern"
}
set select_outputs [get_pins -of_objects $select_cells -filter "direction == output"]
set contexts [llength [get_cells -quiet u_tx_classifier.line_select*]]

# fill counts, their clock gates and the half state of every context
proc context_of {cell} {
  if {![regexp {g_context\[([0-9]+)\]} [name $cell] -> index]} {
    fatal "[name $cell] is not in a context"
  }
  return $index
}

set fill_cells [get_cells -quiet u_agg_control.g_context*u_context.fill_count*]
set state_cells [concat [get_cells -quiet u_agg_control.g_context*u_context.closed*] \
  [get_cells -quiet u_agg_control.g_context*u_context.filling*]]
if {[llength $fill_cells] == 0 || [llength $state_cells] == 0} {
  fatal "no fill count or half state registers in the contexts"
}

# the fill counts sit behind fine-grained gates enabled by the context's write, so the
# update ends at a gate enable as well as at a count's D pin
proc clock_driver {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

set gate_context [dict create]
foreach cell $fill_cells {
  set driver [clock_driver [get_pins [name $cell]/CLK]]
  while {$driver ne "" && [regexp {^(BUF|HB)} [get_property $driver ref_name]]} {
    set driver [clock_driver [get_pins [name $driver]/A]]
  }
  if {$driver ne "" && [regexp {^ICG} [get_property $driver ref_name]] && ![string match u_cg_* [name $driver]]} {
    dict set gate_context [name $driver]/ENA [context_of $cell]
  }
}
set fill_gate_pins {}
if {[dict size $gate_context] > 0} {
  set fill_gate_pins [get_pins [dict keys $gate_context]]
}

proc pin_context {pin} {
  set pin_name [name $pin]
  if {[dict exists $::gate_context $pin_name]} {
    return [dict get $::gate_context $pin_name]
  }
  context_of [get_cells -of_objects $pin]
}

proc select_group {label pins contexts} {
  set ends [path_ends $::select_outputs $pins max]
  if {[llength $ends] == 0} {
    fatal "$::corner setup: no path from $::select_pattern to the $label"
  }
  set reached [dict create]
  set worst ""
  foreach end $ends {
    set start [name [get_property $end startpoint]]
    if {![string match $::select_pattern $start]} {
      fatal "$::corner setup: the path to [name [$end pin]] starts at $start"
    }
    dict set reached [pin_context [$end pin]] 1
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {[dict size $reached] != $contexts} {
    fatal "$::corner setup: paths to the $label reach [dict size $reached] of $contexts contexts"
  }
  puts [format "risk-paths: %s setup node select to %s: slack %s ps (%s), %d endpoints in %d of %d contexts, worst %s to %s" \
    $::corner $label [ps [$worst slack]] [verdict [$worst slack]] [llength $ends] [dict size $reached] $contexts \
    [name [get_property $worst startpoint]] [name [$worst pin]]]
  return [list [$worst slack] [name [$worst pin]]]
}

# node select, close decision and fill update in one cycle
if {$corner eq "SS"} {
  set worst [lindex [lsort -real -index 0 [list \
    [select_group "fill update" [concat [data_pins $fill_cells] $fill_gate_pins] $contexts] \
    [select_group "close decision" [data_pins $state_cells] $contexts]]] 0]
  lassign $worst slack endpoint
  puts "risk-paths: $corner setup node select, close decision and fill update: slack [ps $slack] ps ([verdict $slack])"
  report_checks -through $select_outputs -to [get_pins $endpoint] -path_delay max -format full_clock_expanded -digits 1
}

# regional gate enables against the clock at the gate
set checks [dict get {SS {max min} FF {min}} $corner]
foreach gate {u_cg_tx_control u_cg_bank0 u_cg_bank1 u_cg_rx} {
  set gate_cells [get_cells -quiet $gate.*]
  set icg ""
  foreach cell $gate_cells {
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      lappend icg $cell
    }
  }
  if {[llength $icg] != 1} {
    fatal "no single clock gate cell in $gate"
  }
  set enable_pin [get_pins [name $icg]/ENA]
  foreach delay $checks {
    set check [dict get {max setup min hold} $delay]
    set ends [find_timing_paths -to $enable_pin -path_delay $delay]
    if {[llength $ends] != 1} {
      fatal "$corner $check: no path to [name $enable_pin]"
    }
    set end [lindex $ends 0]
    set start [name [get_property $end startpoint]]
    if {![string match u_gate_control.* $start]} {
      fatal "$corner $check: the path to [name $enable_pin] starts at $start, not at an enable register"
    }
    puts [format "risk-paths: %s %s %s enable: slack %s ps (%s), from %s, clock %s ps at the register and %s ps at the gate" \
      $corner $check $gate [ps [$end slack]] [verdict [$end slack]] $start \
      [ps [[[$end path] start_path] arrival]] [ps [[$end target_clk_path] arrival]]]
    report_checks -to $enable_pin -path_delay $delay -format full_clock_expanded -digits 1
  }
}
