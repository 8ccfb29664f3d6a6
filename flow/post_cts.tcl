set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/trunk_restore.tcl

proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# macro clock pins get a buffer of their own at the top of their region's tree, and the
# skew step below delays it to the depth of the flops; hung on a leaf, they would put a
# long wire on a net that also clocks flops
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_nets {}
foreach entry $::trunk_macro_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set term [$inst findITerm $pin_name]
  if {![dict exists $macro_nets $inst_name]} {
    set region [$block findNet $net_name]
    if {$region eq "NULL"} {
      error "post cts: region net $net_name of $inst_name is gone"
    }
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $buffer_master clock_macro_buffer_$index]
    lassign [[driver_inst $region] getLocation] x y
    $buffer setLocation $x [expr {$y + 270 * ($index % 4 + 1)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clock_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $region
    [$buffer findITerm Y] connect $macro_net
    dict set macro_nets $inst_name $macro_net
  }
  $term connect [dict get $macro_nets $inst_name]
}
puts "post cts: [dict size $macro_nets] macros on buffers of their own below their regional nets"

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

# port delays follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/trunk_report.tcl

# hold buffers may use the kit's delay cells, which the platform bars with its xp cells
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/trunk_report.tcl
