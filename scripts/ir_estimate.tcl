# usage: IR_ODB=3_place.odb IR_OUT=folder IR_LIMITS=limits.toml IR_CELL_MW=mW IR_VOLTAGE=V
#        [IR_REBUILD=1 IR_PDN=pdn.tcl] [IR_WRITE_ODB=out.odb] [IR_MACRO_MW="master mW ..."] [IR_BREAKDOWN=0]
#        openroad -no_init -exit scripts/ir_estimate.tcl

proc fatal {message} {
  puts "ir-estimate: ERROR $message"
  exit 1
}

foreach name {IR_ODB IR_OUT IR_LIMITS IR_CELL_MW IR_VOLTAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fatal "$name is not set"
  }
}
foreach name {IR_ODB IR_LIMITS} {
  if {![file readable $::env($name)]} {
    fatal "cannot read $::env($name)"
  }
}
set out $::env(IR_OUT)
file mkdir $out
set rebuild [expr {[info exists ::env(IR_REBUILD)] && $::env(IR_REBUILD) eq "1"}]
set breakdown [expr {![info exists ::env(IR_BREAKDOWN)] || $::env(IR_BREAKDOWN) ne "0"}]

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# supply grid
# The M7 reservation is taken off before the grid is built and put back after it, as the
# floorplan does, because pdngen keeps its vias off routing obstructions.
set grid_source "as placed"
if {$rebuild} {
  set pdn_script [expr {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne "" ? $::env(IR_PDN) : "flow/pdn.tcl"}]
  if {![file readable $pdn_script]} {
    fatal "cannot read $pdn_script"
  }
  set m7 [$tech findLayer M7]
  set reserved 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
      incr reserved
    }
  }
  if {$reserved == 0} {
    fatal "no M7 reservation in $::env(IR_ODB)"
  }
  source $pdn_script
  pdngen -ripup
  pdngen
  source flow/m7_reserve.tcl
  set grid_source "rebuilt from $pdn_script"
}

# the buffers of the repair after placement get their supply pins connected only later in the flow
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fatal "$unconnected supply pins on no net"
}

if {[info exists ::env(IR_WRITE_ODB)] && $::env(IR_WRITE_ODB) ne ""} {
  write_db $::env(IR_WRITE_ODB)
}

# sheet resistance in ohm per square and via resistance in ohm per cut, as sign-off takes
# them; the kit gives M8 and M9 none
set resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
foreach {name value} $resistance {
  [$tech findLayer $name] setResistance $value
}

# macro power of the specification
set limits [open $::env(IR_LIMITS)]
set section ""
set macro_mw [dict create]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
if {[dict size $macro_mw] == 0} {
  fatal "no \[power.macro_mw\] entries in $::env(IR_LIMITS)"
}
if {[info exists ::env(IR_MACRO_MW)] && $::env(IR_MACRO_MW) ne ""} {
  dict for {master value} $::env(IR_MACRO_MW) {
    dict set macro_mw $master $value
  }
}

# standard cells at one power density, over the cell area of the placement
set cell_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      fatal "no power for macro [$inst getName] ([$master getName])"
    }
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {[llength $cells] == 0 || [llength $macros] == 0} {
  fatal "[llength $cells] standard cells and [llength $macros] macros found"
}
set density [expr {$::env(IR_CELL_MW) * 1e-3 / $cell_area}]
foreach inst $cells {
  set master [$inst getMaster]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * [$master getWidth] * [$master getHeight]}]
}
set macro_total 0.0
foreach inst $macros {
  set power [dict get $macro_mw [[$inst getMaster] getName]]
  set macro_total [expr {$macro_total + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
}

# one solve of a net: the average drop over all nodes from the analysis, and the worst node
# of each instance from its voltage file
proc solve {net voltage file} {
  tee -variable log -quiet [list analyze_power_grid -net $net -vsrc $::out/$net.sources -voltage_file $file]
  if {![regexp {Average IR drop\s*:\s*(\S+) V} $log -> average]} {
    fatal "no IR report for $net"
  }
  set source [open $file]
  gets $source
  set nodes [dict create]
  while {[gets $source line] >= 0} {
    if {[llength [set fields [split $line ,]]] != 6} {
      fatal "unparsed line in $file: $line"
    }
    lassign $fields inst terminal layer x y node_voltage
    set drop [expr {$voltage > 0 ? $voltage - $node_voltage : $node_voltage}]
    if {![dict exists $nodes $inst] || $drop > [lindex [dict get $nodes $inst] 0]} {
      dict set nodes $inst [list $drop $x $y]
    }
  }
  close $source
  if {[dict size $nodes] == 0} {
    fatal "no instance voltage in $file"
  }
  set worst [tcl::mathfunc::max {*}[lmap {inst entry} $nodes {lindex $entry 0}]]
  return [list $worst $average $nodes]
}

# worst node among the instances that a test selects
proc worst_of {nodes test} {
  set worst_inst ""
  set worst -1.0
  dict for {inst entry} $nodes {
    if {[{*}$test $inst] && [lindex $entry 0] > $worst} {
      set worst [lindex $entry 0]
      set worst_inst $inst
    }
  }
  return $worst_inst
}

proc is_macro {inst} {
  return [[[$::block findInst $inst] getMaster] isBlock]
}

proc is_cell {inst} {
  return [expr {![is_macro $inst]}]
}

# layer groups in the order the current meets them from the M9 straps down; each step of
# the breakdown makes one more group ideal, so the steps add up to the drop at the node
set groups {
  "source to M8 (M9, V8)" {M9 V8}
  "M8 to M7 (M8, V7)" {M8 V7}
  "M7 to M6 (M7, V6)" {M7 V6}
  "M6 to M5 (M6, V5)" {M6 V5}
  "M5 to M4 (M5, V4)" {M5 V4}
}
set ideal_factor 1e-4

set report [open $out/ir_estimate.rpt w]
puts $report "database      [file normalize $::env(IR_ODB)]"
puts $report "supply grid   $grid_source"
puts $report [format "load          standard cells %.2f mW at one density over %.0f um2, macros %.2f mW (%s)" \
  $::env(IR_CELL_MW) [expr {$cell_area / $dbu / $dbu}] $macro_total $macro_mw]
puts $report "supply        $::env(IR_VOLTAGE) V, every node of each net's M9 straps held at its supply"
puts $report ""

foreach net {VDD VSS} {
  set net_voltage [expr {$net eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $net_voltage

  # sources: one square over the die, which psm cuts down to the net's M9 wires
  set top_wires 0
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        incr top_wires
      }
    }
  }
  if {$top_wires == 0} {
    fatal "$net has no M9 strap"
  }
  set die [$block getDieArea]
  set sources [open $out/$net.sources w]
  puts $sources [format "%.3f,%.3f,%.3f,%s" [expr {[$die xCenter] / double($dbu)}] [expr {[$die yCenter] / double($dbu)}] \
    [expr {2.0 * max([$die dx], [$die dy]) / $dbu}] $net_voltage]
  close $sources

  lassign [solve $net $net_voltage $out/$net.voltage.csv] worst average nodes
  set worst_macro [worst_of $nodes is_macro]
  set worst_cell [worst_of $nodes is_cell]
  puts $report [format "%s  worst %.2f mV (%.2f%%), average %.2f mV" $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $::env(IR_VOLTAGE)}] [expr {$average * 1e3}]]
  foreach inst [list $worst_macro $worst_cell] {
    lassign [dict get $nodes $inst] drop x y
    puts $report [format "  %-48s %7.2f mV at (%s, %s)" $inst [expr {$drop * 1e3}] $x $y]
  }
  puts $report "  macros"
  foreach inst [lsort [lmap inst $macros {$inst getName}]] {
    lassign [dict get $nodes $inst] drop x y
    puts $report [format "    %-46s %7.2f mV" $inst [expr {$drop * 1e3}]]
  }

  if {$breakdown} {
    set previous [list [lindex [dict get $nodes $worst_macro] 0] [lindex [dict get $nodes $worst_cell] 0]]
    puts $report [format "  %-28s %12s %12s" "breakdown, mV" "worst macro" "worst cell"]
    foreach {label layers} $groups {
      foreach name $layers {
        [$tech findLayer $name] setResistance [expr {[dict get $resistance $name] * $ideal_factor}]
      }
      lassign [solve $net $net_voltage $out/$net.ideal.csv] step_worst step_average step_nodes
      set now [list [lindex [dict get $step_nodes $worst_macro] 0] [lindex [dict get $step_nodes $worst_cell] 0]]
      puts $report [format "  %-28s %12.2f %12.2f" $label \
        [expr {([lindex $previous 0] - [lindex $now 0]) * 1e3}] [expr {([lindex $previous 1] - [lindex $now 1]) * 1e3}]]
      set previous $now
    }
    puts $report [format "  %-28s %12.2f %12.2f" "M4 and below" [expr {[lindex $previous 0] * 1e3}] [expr {[lindex $previous 1] * 1e3}]]
    file delete $out/$net.ideal.csv
    foreach {name value} $resistance {
      [$tech findLayer $name] setResistance $value
    }
  }
  puts $report ""
}
close $report

set report [open $out/ir_estimate.rpt]
puts [read $report]
close $report
