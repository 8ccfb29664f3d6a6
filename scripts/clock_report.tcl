# usage: CLOCK_ODB=db.odb CLOCK_MODE=func CLOCK_CORNER=slow [CLOCK_SPEF=db.spef] PLATFORM_DIR=...
#        openroad -no_init -exit scripts/clock_report.tcl

proc fatal {message} {
  puts "clock-report: ERROR $message"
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

# limits in ps, from the specification's clock section
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set divider_limit [setting CLOCK_DIVIDER_LIMIT 420]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set spread_limit [setting CLOCK_SPREAD_LIMIT 20]

set mode [setting CLOCK_MODE]
set corner [setting CLOCK_CORNER]
set odb_file [setting CLOCK_ODB]
set platform [setting PLATFORM_DIR]
set sdc_file [file normalize constraints/$mode.sdc]
set tag "$mode $corner"
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    fatal "cannot read $file"
  }
}

# one corner a session, as sign-off times it
set process [dict get {slow SS fast FF typical TT} $corner]
set libraries {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fatal "no single $group $flavour $process library in $platform"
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fatal "$odb_file holds no block"
}

# parasitics: the extracted SPEF where there is one, else the placement estimate with
# clock wires on M5 and M6
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    fatal "cannot read $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fatal "cannot read $sdc_file: $message"
}
# a clock gate whose test enable is held at 1 passes no clock edge in OpenSTA, so in shift
# the tree is timed with scan_en free; the gates pass the clock there as well
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}

# clock network from the root multiplexer: buffers, inverters, gates and multiplexers are
# followed, and everything behind the clk_ctl multiplexer is the clk_ctl part
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

set root_mux ""
set ctl_mux ""
set name_buffer ""
foreach inst [$block getInsts] {
  switch -glob [$inst getName] {
    u_clock_mux_root.u_mux { set root_mux $inst }
    u_clock_mux_ctl.u_mux { set ctl_mux $inst }
    u_clock_divider.u_name_buffer { set name_buffer $inst }
  }
}
if {$root_mux eq "" || $ctl_mux eq "" || $name_buffer eq ""} {
  fatal "root multiplexer, clk_ctl multiplexer or divider buffer not found"
}
# the divider register drives the naming buffer, through an inverter where the mapped
# flop has only QN
set divider_flop [[driver_of [[$name_buffer findITerm A] getNet]] getInst]
while {[regexp {^(BUF|INV)} [[$divider_flop getMaster] getName]]} {
  set divider_flop [[driver_of [[$divider_flop findITerm A] getNet]] getInst]
}

set sinks(core) {}
set sinks(ctl) {}
set tree_pins {}
set pending [list [list [[$root_mux findITerm Y] getNet] core]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net part
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    set pin_name "[$inst getName]/[[$term getMTerm] getName]"
    lappend tree_pins $pin_name
    if {[$master isBlock]} {
      if {[[$term getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks($part) [list $pin_name macro]
      }
      continue
    }
    set cell [$master getName]
    set next_part $part
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set out_pin Y
    } elseif {[regexp {^ICG} $cell] && [[$term getMTerm] getName] eq "CLK"} {
      set out_pin GCLK
    } elseif {$inst eq $ctl_mux} {
      set out_pin Y
      set next_part ctl
    } elseif {[regexp {^(SDFH|DFF|DHL|DLL)} $cell] && [[$term getMTerm] getName] eq "CLK"} {
      if {$inst eq $divider_flop} {
        set divider_pin $pin_name
        lappend tree_pins "[$name_buffer getName]/A" "[$name_buffer getName]/Y"
        lappend pending [list [[$name_buffer findITerm Y] getNet] ctl]
      } else {
        lappend sinks($part) [list $pin_name register]
      }
      continue
    } else {
      continue
    }
    set next [[$inst findITerm $out_pin] getNet]
    if {$next ne "NULL"} {
      lappend tree_pins "[$inst getName]/$out_pin"
      lappend pending [list $next $next_part]
    }
  }
}
if {![info exists divider_pin]} {
  fatal "the divider register is not on the clock network"
}
foreach part {core ctl} {
  if {[llength $sinks($part)] == 0} {
    fatal "no clk_$part sinks found from the root multiplexer"
  }
}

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

set failures 0
proc check {item value limit detail} {
  upvar #0 failures failures tag tag
  set ok [expr {$limit eq "" || $value <= $limit}]
  if {!$ok} {
    incr failures
  }
  set bound [expr {$limit eq "" ? "no limit in this mode" : "limit $limit ps"}]
  puts [format "clock-report: %-8s %-18s %-9s %7.1f ps, %s, %s" [expr {$ok ? "PASS" : "FAIL"}] $tag $item $value $bound $detail]
}

# insertion and skew over the clk_core sinks, macros included, divider excluded
set latest ""
set earliest ""
set macro_latest ""
set macro_earliest ""
foreach entry $sinks(core) {
  lassign $entry pin_name kind
  set value [arrival $pin_name]
  if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value $pin_name] }
  if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest [list $value $pin_name] }
  if {$kind eq "macro"} {
    if {$macro_latest eq "" || $value > $macro_latest} { set macro_latest $value }
    if {$macro_earliest eq "" || $value < $macro_earliest} { set macro_earliest $value }
  }
}
set ctl_latest ""
foreach entry $sinks(ctl) {
  set value [arrival [lindex $entry 0]]
  if {$ctl_latest eq "" || $value > [lindex $ctl_latest 0]} { set ctl_latest [list $value [lindex $entry 0]] }
}

# insertion limits bind clk_core and clk_ctl; in shift the root is clk_scan's west pin
set functional [expr {$mode eq "func"}]
check insertion [lindex $latest 0] [expr {$functional ? $insertion_limit : ""}] \
  "latest of [llength $sinks(core)] core sinks at [lindex $latest 1]"
check divider [lindex $ctl_latest 0] [expr {$functional ? $divider_limit : ""}] \
  "latest of [llength $sinks(ctl)] sinks after the divider at [lindex $ctl_latest 1]"
check skew [expr {[lindex $latest 0] - [lindex $earliest 0]}] $skew_limit \
  [format "earliest %.1f ps at %s; macros %.1f to %.1f ps; divider clock pin %.1f ps left out, since it is clocked from the root net ahead of the balanced sinks" \
    [lindex $earliest 0] [lindex $earliest 1] $macro_earliest $macro_latest [arrival $divider_pin]]

# trunk arrivals at the regional gates
set gate_arrivals {}
foreach name {tx_control bank0 bank1 rx} {
  set gate ""
  foreach inst [$block getInsts] {
    if {[string match u_cg_${name}.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    fatal "regional gate u_cg_$name not found"
  }
  lappend gate_arrivals $name [arrival "[$gate getName]/CLK"]
}
set values [dict values $gate_arrivals]
check spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $spread_limit \
  [join [lmap {name value} $gate_arrivals { format "%s %.1f" $name $value }] ", "]

# clock-path slew, where the constraints limit it
set handle [open $sdc_file]
set text [read $handle]
close $handle
if {[regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $text -> slew_limit]} {
  set worst ""
  foreach pin_name [concat $tree_pins [lmap entry [concat $sinks(core) $sinks(ctl)] { lindex $entry 0 }]] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $pin_name]
    }
  }
  check slew [lindex $worst 0] $slew_limit "worst of [llength $tree_pins] tree pins and their sinks at [lindex $worst 1]"
}

puts "clock-report: $tag from $odb_file with $parasitics, late arrivals with the constraints' derates"
if {$failures} {
  puts "clock-report: $tag $failures failed"
  exit 1
}
