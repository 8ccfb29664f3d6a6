# usage: CLOCK_ODB=db.odb CLOCK_CORNER=slow [CLOCK_SPEF=db.spef] PLATFORM_DIR=... CLOCK_TABLE=out.txt
#        openroad -no_init -exit scripts/clock_table.tcl
# arrival at each level of the clk_core tree in func, branch by branch

proc fatal {message} {
  puts "clock-table: ERROR $message"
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

set corner [setting CLOCK_CORNER]
set odb_file [setting CLOCK_ODB]
set platform [setting PLATFORM_DIR]
set out_file [setting CLOCK_TABLE]
set sdc_file [file normalize constraints/func.sdc]

# one corner a session, as sign-off times it
set process [dict get {slow SS fast FF typical TT} $corner]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fatal "no single $group $flavour $process library in $platform"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics SPEF
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
source $sdc_file

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    fatal "pin $pin_name is not in the timing graph"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fatal "no clock arrival at $pin_name"
  }
  return $value
}

proc output_of {inst term} {
  set cell [[$inst getMaster] getName]
  set pin [[$term getMTerm] getName]
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    return Y
  }
  if {[regexp {^ICG} $cell] && $pin eq "CLK"} {
    return GCLK
  }
  if {[regexp {^AO22} $cell]} {
    return Y
  }
  return ""
}

# walk from the port; a branch is named at the regional gates, the ungated buffer and the
# clk_ctl multiplexer, and the level counts cells from the branch's start
set root_net [[$block findBTerm clk_core] getNet]
set pending [list [list $root_net trunk 0]]
set seen {}
set rows {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net branch level
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    set pin_name "$name/[[$term getMTerm] getName]"
    lassign [$inst getLocation] x y
    set point [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL)} [$master getName]]} {
      if {[[$term getMTerm] getName] in {CLK clk}} {
        set kind [expr {[$master isBlock] ? "macro" : "register"}]
        lappend rows [list $branch sink $kind [arrival $pin_name] $point [$master getName]]
      }
      continue
    }
    set out [output_of $inst $term]
    if {$out eq ""} {
      continue
    }
    set next_branch $branch
    set next_level [expr {$level + 1}]
    foreach gate {tx_control bank0 bank1 rx} {
      if {[string match u_cg_${gate}.* $name]} {
        set next_branch $gate
        set next_level 0
      }
    }
    if {$name eq "clock_ungated_buffer"} {
      set next_branch ungated
      set next_level 0
    }
    if {[string match u_clock_mux_ctl.* $name]} {
      set next_branch ctl
      set next_level 0
    }
    set out_pin "$name/$out"
    set value [arrival $out_pin]
    if {$branch eq "trunk"} {
      lappend rows [list trunk $name [$master getName] [arrival $pin_name] $point in]
      lappend rows [list trunk $name [$master getName] $value $point out]
    } else {
      set is_leaf 0
      set out_net [[$inst findITerm $out] getNet]
      lappend rows [list $branch $level [$master getName] $value $point]
    }
    if {$next_branch ne $branch} {
      lappend rows [list $next_branch start [$master getName] $value $point]
    }
    set out_net [[$inst findITerm $out] getNet]
    if {$out_net ne "NULL"} {
      lappend pending [list $out_net $next_branch $next_level]
    }
  }
}

# the divider path: its flop is not followed above, so its output is walked here
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_clock_divider.u_name_buffer"} {
    lappend rows [list ctl divider [[$inst getMaster] getName] [arrival [$inst getName]/Y] {0 0}]
  }
}

set handle [open $out_file w]
puts $handle "# $corner, $parasitics, $odb_file"
puts $handle "# trunk: point, cell, arrival in ps at its input and output"
foreach row $rows {
  lassign $row branch what cell value point direction
  if {$branch eq "trunk"} {
    puts $handle [format "trunk %-32s %-24s %-3s %7.1f   at %.1f %.1f" $what $cell $direction $value {*}$point]
  }
}

puts $handle "# branches: level below the branch start, cells, arrival min and max in ps, cell types"
foreach branch {tx_control bank0 bank1 rx ungated ctl} {
  set levels {}
  foreach row $rows {
    lassign $row row_branch what cell value point
    if {$row_branch ne $branch} {
      continue
    }
    set key [expr {$what eq "sink" ? "sink-$cell" : $what}]
    dict lappend levels $key [list $value $cell $point]
  }
  foreach key [lsort -dictionary [dict keys $levels]] {
    set entries [dict get $levels $key]
    set values [lmap entry $entries { lindex $entry 0 }]
    set cells {}
    foreach entry $entries {
      dict incr cells [lindex $entry 1]
    }
    set xs [lmap entry $entries { lindex $entry 2 0 }]
    set ys [lmap entry $entries { lindex $entry 2 1 }]
    set box [format "%.0f..%.0f x %.0f..%.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    set cell_text [join [lmap {cell count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $cells] 0 7] { format "%s:%d" [regsub {_ASAP7_75t} $cell {}] $count }] " "]
    puts $handle [format "%-10s %-14s %6d %7.1f %7.1f  box %-22s %s" $branch $key [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $box $cell_text]
  }
}
close $handle
puts "clock-table: $corner written to $out_file"
