# the flow sources this file inside a procedure; the count is shared with delay_chain
global inserted
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# leaf nets of clk_core and clk_ctl: clock nets that drive register or macro clock pins,
# with the latest arrival among their sinks; the divider, clocked from the root net ahead
# of every leaf, is left out
proc leaf_arrivals {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clock_hub"} {
      continue
    }
    set latest ""
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin_name [[$term getMTerm] getName]
      if {[string match u_clock_divider.* [$inst getName]]} {
        continue
      }
      if {!([$master isBlock] && [[$term getMTerm] getSigType] eq "CLOCK")
          && !([regexp {^(SDFH|DFF|DLL)} [$master getName]] && $pin_name eq "CLK")} {
        continue
      }
      # instance names hold escaped brackets, which get_pins reads as a pattern
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin eq "" || $pin eq "NULL"} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
      if {[lsearch -exact $clocks clk_core] < 0 && [lsearch -exact $clocks clk_ctl] < 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
      lappend sinks $pin
    }
    if {$latest ne ""} {
      lappend leaves [list $net $latest $sinks]
    }
  }
  return $leaves
}

# a chain of delay buffers ahead of a load pin
proc delay_chain {net_name load_pins length location} {
  global inserted
  set block [ord::get_db_block]
  for {set link 0} {$link < $length} {incr link} {
    # insert_buffer appends a number to the names it is given
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $net_name -load_pins $load_pins \
      -location $location -buffer_name clock_skew_delay]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    foreach term [$buffer_inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        [$term getNet] setSigType CLOCK
      }
    }
    set net_name [[[$buffer_inst findITerm Y] getNet] getName]
    incr inserted
  }
}

# the net and every net below it, through buffers and inverters only
proc leaves_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend found $current
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

set tolerance 12.0
set stage 21.0
set inserted 0
set leaves [leaf_arrivals]
set values [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
# the target leaves out the latest half percent of leaves, so that a few far sinks do not
# delay every other leaf
set target [lindex $values [expr {int(0.995 * ([llength $values] - 1))}]]
# leaves are raised only to the floor of a window below the target; the skew limit leaves
# room for the window, and every delay buffer left out is margin for hold at the fast corner
set window 48.0
set floor [expr {$target - $window}]
foreach leaf $leaves {
  dict set latest [[lindex $leaf 0] getName] [lindex $leaf 1]
}

# clk_ctl is delayed at its root to the depth of clk_core, since the register file
# exchanges data with clk_core registers in both directions and an early clk_ctl would
# need hold delay on every one of those paths
set ctl_root [[[$block findInst u_clock_mux_ctl.u_mux] findITerm Y] getNet]
set ctl_latest ""
foreach net [leaves_below $ctl_root] {
  if {[dict exists $latest [$net getName]] && ($ctl_latest eq "" || [dict get $latest [$net getName]] > $ctl_latest)} {
    set ctl_latest [dict get $latest [$net getName]]
  }
}
if {$ctl_latest ne ""} {
  set length [expr {int(floor(($target - $window / 2 - $ctl_latest) / $stage))}]
  if {$length >= 1} {
    set loads [lmap term [$ctl_root getITerms] { expr {[$term isInputSignal] ? [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"] : [continue]} }]
    lassign [[$block findInst u_clock_mux_ctl.u_mux] getLocation] x y
    delay_chain [$ctl_root getName] $loads $length [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  puts [format "cts skew: clk_ctl latest %.1f ps, %d buffers at its root" $ctl_latest [expr {max($length, 0)}]]
}

# the arrivals again, with clk_ctl delayed, so that its fine gates are not delayed twice
estimate_parasitics -placement
set latest {}
foreach leaf [leaf_arrivals] {
  dict set latest [[lindex $leaf 0] getName] [lindex $leaf 1]
}

# a fine gate whose whole tree is early is delayed ahead of the gate, which also leaves
# its enable that much more of the cycle
set delayed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_cg_* [$inst getName]]} {
    continue
  }
  set arrivals {}
  foreach net [leaves_below [[$inst findITerm GCLK] getNet]] {
    if {[dict exists $latest [$net getName]]} {
      lappend arrivals [dict get $latest [$net getName]]
    }
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set length [expr {int(floor(($floor - [tcl::mathfunc::max {*}$arrivals] - $tolerance / 2) / $stage))}]
  if {$length >= 1} {
    lassign [$inst getLocation] x y
    delay_chain [[[$inst findITerm CLK] getNet] getName] [sta::find_pin "[$inst getName]/CLK"] $length \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr delayed_gates
  }
}
puts "cts skew: $delayed_gates fine gates delayed by $inserted buffers ahead of them"
estimate_parasitics -placement

# the early leaves are delayed towards the window by chains of buffers, each about one
# stage long, and then corrected a buffer at a time
for {set round 0} {$round < 4} {incr round} {
  set leaves [leaf_arrivals]
  set values [lsort -real [lmap leaf $leaves { lindex $leaf 1 }]]
  puts [format "cts skew: round %d, %d leaf nets from %.1f to %.1f ps, window %.1f to %.1f ps" $round [llength $leaves] \
    [lindex $values 0] [lindex $values end] $floor $target]
  set count 0
  foreach leaf $leaves {
    lassign $leaf net arrival sinks
    if {$arrival >= $floor - $tolerance} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    # only the sinks are delayed, so that a net that also feeds a deeper tree keeps its timing
    set length [expr {$round == 0 ? max(1, int(round(($floor - $arrival) / $stage))) : 1}]
    lassign [$driver getLocation] x y
    delay_chain [$net getName] $sinks $length [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr count
  }
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts skew: $inserted delay buffers in all"

# the few leaves later than the target hand their sinks to a near leaf at the target behind
# the same clock gate, which clocks them at the same edge; a leaf takes at most four more
proc gate_domain {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves [leaf_arrivals]
set late {}
set ready {}
foreach leaf $leaves {
  lassign $leaf net arrival
  set domain [gate_domain $net]
  if {$arrival > $target + $tolerance} {
    lappend late [list $net $domain]
  } elseif {$arrival >= $target - $tolerance} {
    dict lappend ready $domain $net
  }
}
set moved 0
set kept 0
set added {}
foreach entry $late {
  lassign $entry net domain
  if {![dict exists $ready $domain]} {
    puts "cts skew: [$net getName] has no leaf at the target behind $domain"
    continue
  }
  set left {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    lassign [[$term getInst] getLocation] x y
    set best ""
    foreach candidate [dict get $ready $domain] {
      if {[dict exists $added $candidate] && [dict get $added $candidate] >= 4} {
        continue
      }
      lassign [[[$candidate getFirstOutput] getInst] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < 20 * $dbu && ($best eq "" || $distance < $best_distance)} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend left $term
      continue
    }
    $term disconnect
    $term connect $best
    dict incr added $best
    incr moved
  }
  incr kept [llength $left]
}
puts "cts skew: [llength $late] leaves later than the target, $moved sinks moved to leaves at the target within 20 um, $kept sinks kept"
estimate_parasitics -placement
