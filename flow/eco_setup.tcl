# setup repair on the routed database by threshold-voltage swaps, on its own extracted
# parasitics
# the flow repairs setup last on placement estimates, and run route-5 lost 60 ps from there
# to sign-off at the enables of the gate copies (-99.5 ps). A swap to another threshold
# flavour keeps the cell's outline and pins, so the routes stay as they are and no
# detailed routing follows (with sign-off's parasitics of route-5: -37.7 ps after 143 swaps;
# sizing as well reached -16.9 ps, but routing its 252 nets again took a full detailed
# routing pass of over 23 GB). Pin swaps and the last-gasp phase are left out, since they
# change connections and sizes (the check below stopped a run on route-5's database at an
# AND5x1 sized to AND5x2 in that phase). ECO_MOVES replaces the resizer's move list.
# The stage reads 5_3_fillcell.odb and writes 5_route.odb in two sessions (ECO_STEP). The
# repair session writes the swaps to a list and not the database, because the global
# router, which must be set up for the resizer's edits, drops the wires of every net that
# an edit touches (302 nets open in run route-8). The apply session swaps the masters on
# the database alone, checks that every net keeps its wires, and leaves 5_4_eco.ok
set step $::env(ECO_STEP)
set swap_file $::env(RESULTS_DIR)/5_4_eco_swaps.txt

proc wireless_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# swaps in place
if {$step eq "apply"} {
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  set block [ord::get_db_block]
  set open_before [wireless_nets $block]
  set stream [open $swap_file]
  set swaps [read $stream]
  close $stream
  foreach {name master_name} $swaps {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: no cell $name or master $master_name"
    }
    $inst swapMaster $master
  }
  set open_after [wireless_nets $block]
  if {$open_after != $open_before} {
    error "eco: [expr {$open_after - $open_before}] nets lost their wires"
  }
  puts "eco: [expr {[llength $swaps] / 2}] swaps applied, every net keeps its wires"
  write_db $::env(RESULTS_DIR)/5_route.odb
  close [open $::env(RESULTS_DIR)/5_4_eco.ok w]
  exit
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the routed layout, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

proc figures {label} {
  puts [format "eco: %s, setup at the slow corner %.1f ps (total %.1f ps), hold at the fast corner %.1f ps (total %.1f ps)" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}
figures "routed"

# cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the resizer's edits reach the global router, which must be set up although nothing is
# routed again
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
global_route -start_incremental
set moves [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : "vt_swap"}]
repair_timing -setup -setup_margin 5 -sequence $moves -skip_pin_swap -skip_last_gasp -verbose
figures "after threshold swaps"

# slew: the driver of every pin over its limit goes to the SLVT flavour in place, since
# detailed routing is not run again here (route-8: seven pins up to 333 ps against 320, on
# a 122 um scan-enable net of 17 loads and a 102 um net from an x1 scan flop)
source [file join [file dirname [info script]] eco_slew_report.tcl]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  return [slew_report_pins $text [sta::max_slew_violation_count]]
}

proc slew_driver {block pin} {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell for the pin $pin"
  }
  set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$term eq "NULL"} {
    error "eco: no pin $pin"
  }
  if {[$term isOutputSignal]} {
    return $inst
  }
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

set hold_before [sta::worst_slack -min -corner fast]
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins over the slew limit"
set slew_swaps {}
set slew_drivers {}
foreach pin $slew_pins {
  set driver [slew_driver $block $pin]
  if {$driver ne "NULL" && $driver in $slew_drivers} {
    continue
  }
  lappend slew_drivers $driver
  if {$driver eq "NULL" || [$driver isDoNotTouch]} {
    puts "eco: slew at $pin left, its driver is a port or held"
    continue
  }
  set master_name [[$driver getMaster] getName]
  set faster [regsub {_ASAP7_75t_(R|L)$} $master_name {_ASAP7_75t_SL}]
  if {$faster eq $master_name || [[ord::get_db] findMaster $faster] eq "NULL"} {
    puts "eco: slew at $pin left, its driver [$driver getName] is $master_name"
    continue
  }
  set cell [sta::find_instance [$driver getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    error "eco: no timing instance [$driver getName]"
  }
  replace_cell $cell $faster
  puts "eco: slew at $pin, driver [$driver getName] from $master_name to $faster"
  lappend slew_swaps $cell $master_name
}
puts "eco: [expr {[llength $slew_swaps] / 2}] drivers swapped for slew, [sta::max_slew_violation_count] pins over the limit left:\
  [join [slew_violators] {, }]"
# a faster driver must not cost hold at the fast corner; if it does, every slew swap is
# taken back and the slew misses stand as they were
set hold_after [sta::worst_slack -min -corner fast]
if {$hold_after < min(0.0, $hold_before) - 1.0} {
  foreach {cell master_name} $slew_swaps {
    replace_cell $cell $master_name
  }
  puts [format "eco: slew swaps taken back, hold at the fast corner went from %.1f to %.1f ps" \
    $hold_before $hold_after]
}
figures "after slew swaps"

# every change must be a swap of flavour in place
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: new cell $name"
  }
  lassign [dict get $before $name] master x y orient
  set now [[$inst getMaster] getName]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    error "eco: $name moved"
  }
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $now {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]} {
      error "eco: $name changed from $master to $now, not only in flavour"
    }
    lappend swaps $name $now
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
puts "eco: [expr {[llength $swaps] / 2}] cells to swap to another flavour in place"
set stream [open $swap_file w]
puts $stream $swaps
close $stream
