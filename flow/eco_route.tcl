# routed-database ECO with detailed routing: setup by the resizer's moves (no buffer removal,
# no last-gasp phase), slew by repair_design, functional hold, and shift-mode hold by delay
# cells on the load pins, on the parasitics extracted from the routed layout, then an
# incremental global route and a detailed route (the recipe of the ECO notes in 'signoff
# help closing'). It reads 5_route.odb, the database after the threshold swaps of
# flow/eco_setup.tcl, and writes 5_5_eco_route.odb. It is not part of make signoff yet:
# make eco-route runs it (trial eco-1, on the routed database of route-10).
# ECO_ROUTE_STEP names the session:
#   shift   extracts the routed parasitics, reads the shift constraints and writes the
#           shift-mode hold misses, pin and slack; it runs once for each corner with that
#           corner alone loaded (CORNERS), as sign-off times one corner a session
#   edit    reads the functional constraints, makes the edits, legalises, takes the wires
#           off the touched nets and routes them globally (5_5_eco_route_grt.odb)
#   detail  routes in detail (the whole block unless ECO_ROUTE_FULL is 0), fills, checks
#           that every net is wired and the router left no violation, and writes
#           5_5_eco_route.odb and 5_5_eco_route.ok
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set step $::env(ECO_ROUTE_STEP)
# the shift sessions read the sequential libraries without the condition on the ICG clock
# arcs (flow/icg_liberty.tcl), as sign-off does, or every register behind a clock gate is
# unclocked in scan_shift: route-9's database read +8.8 ps of shift hold at FF so, with
# the register file's inputs left out, and -17.3 ps at sign-off
if {$step eq "shift"} {
  source $::env(FLOW_SCRIPTS)/icg_liberty.tcl
  if {![info exists ::env(ICG_LIBERTY_DIR)]} {
    set ::env(ICG_LIBERTY_DIR) $::env(OBJECTS_DIR)/icg_liberty
  }
  read_liberty_icg_fixed
} else {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
set prefix $::env(RESULTS_DIR)/5_5_eco_route
# hold margin of both hold repairs, in ps (ECO_ROUTE_HOLD_MARGIN); a shift-mode miss gets
# one HB4xp67 for each 30 ps that it lacks of the margin (one gives about 34 ps at FF)
set hold_margin [expr {[info exists ::env(ECO_ROUTE_HOLD_MARGIN)] ? $::env(ECO_ROUTE_HOLD_MARGIN) : 5.0}]

if {$step eq "detail"} {
  read_db $prefix\_grt.odb
} else {
  read_db $::env(RESULTS_DIR)/5_route.odb
}
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# setup at the slow corner and hold at each loaded corner, and the slew misses
proc figures {label} {
  set text "eco route: $label"
  if {"slow" in $::env(CORNERS)} {
    append text [format ", setup at the slow corner %.1f ps (total %.1f ps)" \
      [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
  }
  foreach corner $::env(CORNERS) {
    append text [format ", hold at the %s corner %.1f ps (total %.1f ps)" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  append text ", [sta::max_slew_violation_count] pins over the slew limit"
  puts $text
}

if {$step eq "shift"} {
  if {![file exists $prefix.spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
  }
  read_parasitics $prefix.spef
  source $::env(PROJECT_ROOT)/constraints/scan_shift.sdc
  figures "scan_shift as routed"
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    # the ports and the pins of macros keep their loads; only register inputs are taken
    lappend misses $pin $slack
  }
  set stream [open $prefix.shift a]
  puts $stream $misses
  close $stream
  puts "eco route: [expr {[llength $misses] / 2}] shift-mode hold misses within $hold_margin ps written"
  exit
}

if {$step eq "edit"} {

  read_parasitics $prefix.spef
  source $::env(FLOW_SDC_FILE)
  figures "func as routed"

  # cells and their places before the edits, fillers taken out
  remove_fillers
  proc connections {inst} {
    set pins {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        lappend pins [[$term getMTerm] getName] [$net getName]
      }
    }
    return $pins
  }
  set before {}
  set wired {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set wired [$inst getName] [connections $inst]
  }

  source $::env(FASTROUTE_TCL)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6
  global_route -start_incremental

  # slew and capacitance, with the scan enable tree open to the repair
  source $::env(FLOW_SCRIPTS)/resize_scan_enable.tcl
  repair_design -verbose -slew_margin 20 -cap_margin 10
  source $::env(FLOW_SCRIPTS)/restore_scan_enable.tcl
  figures "after slew repair"

  # setup: every move but the last-gasp phase
  repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal -verbose
  figures "after setup repair"

  # shift-mode hold: delay cells on the load pins that miss, read with the shift constraints
  # in the first session; the functional repair that follows cannot see these paths
  # (each corner's session appended its misses; a pin takes its worst slack)
  set stream [open $prefix.shift]
  set misses {}
  foreach {pin slack} [read $stream] {
    if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
      dict set misses $pin $slack
    }
  }
  close $stream
  set setup_before [sta::worst_slack -max -corner slow]
  set inserted 0
  foreach {pin slack} $misses {
    set split [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]]
    }
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      puts "eco route: shift hold at $pin left, not a register pin"
      continue
    }
    set cell_count [expr {max(1, int(ceil(($hold_margin - $slack) / 30.0)))}]
    set target [get_pins [string map {\[ \\[ \] \\]} $pin]]
    if {[llength $target] != 1} {
      error "eco route: no timing pin $pin"
    }
    for {set index 0} {$index < $cell_count} {incr index} {
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $target \
        -buffer_name eco_shift_hold_$inserted -net_name eco_shift_hold_net_$inserted
      incr inserted
    }
  }
  puts "eco route: $inserted delay cells for [expr {[llength $misses] / 2}] shift-mode hold misses"
  figures "after shift hold cells"

  # functional hold
  repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -skip_buffer_removal -verbose
  figures "after hold repair"

  # legalise: only new and changed cells move; the others are locked and then given their
  # placement status back
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  check_placement -verbose

  # wires of every net with a new, moved or resized cell on it, or whose pins changed (pin
  # swaps), are routed again; a change of threshold flavour keeps the footprint
  proc flavourless {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }
  set touched {}
  set placed_anew {}
  set added 0
  set changed 0
  set rewired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] eq [list $x $y $orient] && [flavourless $old] eq [flavourless $master]} {
        # same place and footprint: only the nets whose pin changed
        set was [dict get $wired $name]
        foreach {pin net_name} [connections $inst] {
          if {![dict exists $was $pin] || [dict get $was $pin] ne $net_name} {
            set net [$block findNet $net_name]
            dict set touched $net_name $net
            incr rewired
            if {[dict exists $was $pin]} {
              set old_net [$block findNet [dict get $was $pin]]
              if {$old_net ne "NULL"} { dict set touched [dict get $was $pin] $old_net }
            }
          }
        }
        continue
      }
      incr changed
    } else {
      incr added
    }
    lappend placed_anew $inst
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # the router finds no access point on a pin whose old wires meet a new neighbour
  # (DRT-1231 on flops beside new cells in the first try of trial eco-1), so the nets of
  # every cell within ECO_ROUTE_HALO um of a new or moved cell are routed again too
  set halo [expr {[info exists ::env(ECO_ROUTE_HALO)] ? $::env(ECO_ROUTE_HALO) : 2.0}]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {int(5.0 * $dbu)}]
  set grid {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
        dict lappend grid "$bx,$by" $inst
      }
    }
  }
  set neighbours 0
  foreach inst $placed_anew {
    set box [$inst getBBox]
    set margin [expr {int($halo * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![dict exists $grid "$bx,$by"]} continue
        foreach other [dict get $grid "$bx,$by"] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          if {[[$other getMaster] isBlock]} continue
          foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]} {
              dict set touched [$net getName] $net
              incr neighbours
            }
          }
        }
      }
    }
  }
  puts "eco route: $neighbours nets of neighbouring cells within $halo um routed again as well"

  set removed 0
  dict for {name fields} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco route: $added cells added, $changed moved or resized, $removed removed, $rewired pins on another net; [dict size $touched] nets to route again"
  # the repairs run without buffer removal, since a removed buffer joins two routed nets
  if {$removed} {
    error "eco route: $removed cells removed"
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
  write_db $prefix\_grt.odb
  exit
}

if {$step ne "detail"} {
  error "eco route: unknown step $step"
}
if {![grt::have_routes]} {
  error "eco route: the database has no global routes"
}
# ECO_ROUTE_FULL (on unless 0): every signal net's wires are taken off, and the router
# routes the whole block again from the global routes, which the database keeps. Routing
# only the touched nets stopped twice with DRT-1231 (no access point) on register pins of
# untouched nets in trial eco-1, the trap that the ECO notes of 'signoff help closing'
# describe; a whole pass costs a full detailed route
if {![info exists ::env(ECO_ROUTE_FULL)] || $::env(ECO_ROUTE_FULL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco route: wires of $cleared nets taken off for a whole detailed route"
}

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1 {*}$additional_args

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# every net with two or more pins has wires, and the router left no violation
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] nets without wires: [lrange $open_nets 0 4]"
}
set drc_report $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
puts "eco route: $violations router violations"
if {$violations} {
  error "eco route: $violations router violations left"
}
write_db $prefix.odb
close [open $prefix.ok w]
