# repeaters on long clock wires below the trunk
#
# The tree builder's upper levels drove leaf buffers up to 190 um apart (54 clock nets
# over 60 um in the tree of commit 1e4baa7). Their wire delay scales little between
# corners, so branches balanced at SS came up to 190 ps apart at FF, and hold failed across
# the block. On every such net, loads more than 50 um from the driver are grouped (30 um
# across at most); each group gets a repeater at its centre and a chain of repeaters back
# towards the driver, one every 50 um at most, which turns wire delay into cell delay.
# The resizer's repair_clock_nets cannot serve: it stops on the trunk's do-not-touch nets.
# Trunk nets, special nets and nets driven by do-not-touch cells stay as built, and so do
# the feed lines of the branch trees, which are repeated at their own step. In run route-8
# a repeater stood beside every feed repeater whose hop was over 50 um, and the clk_ctl
# feed took seven buffers and 219 ps for 200 um.
global repeaters cr_block cr_dbu cr_core cr_blocked repeater_cell
set cr_block [ord::get_db_block]
set cr_dbu [$cr_block getDefUnits]
set spacing [expr {50.0 * $cr_dbu}]
set near [expr {50.0 * $cr_dbu}]
set across [expr {30.0 * $cr_dbu}]
set min_hpwl [expr {60.0 * $cr_dbu}]
set repeater_cell BUFx12f_ASAP7_75t_SL
set repeaters 0

# macros with a margin, where no repeater may stand
set cr_core [$cr_block getCoreArea]
set cr_blocked {}
foreach inst [$cr_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {2.0 * $cr_dbu}]
    lappend cr_blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# a point inside the core and off every macro, in database units
proc repeater_point {x y} {
  global cr_blocked cr_core
  set x [expr {max([$cr_core xMin] + 1000, min([$cr_core xMax] - 1000, $x))}]
  set y [expr {max([$cr_core yMin] + 1000, min([$cr_core yMax] - 1000, $y))}]
  foreach box $cr_blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# database names keep escaped brackets, which get_pins would read as a pattern
proc pin_object {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "clock repeaters: no pin $name"
  }
  return $pin
}

proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one repeater on a net ahead of the given load pins
proc add_repeater {net_name load_pins x y} {
  global repeaters repeater_cell cr_dbu cr_block
  lassign [repeater_point $x $y] x y
  set name clock_repeater_$repeaters
  set created [insert_buffer -buffer_cell $repeater_cell -net [sta::find_net $net_name] \
    -load_pins [lmap pin $load_pins { pin_object $pin }] \
    -location [list [expr {$x / double($cr_dbu)}] [expr {$y / double($cr_dbu)}]] \
    -buffer_name $name -net_name clock_repeater_net_$repeaters]
  incr repeaters
  # the buffer may be named apart from the name asked for
  set inst [$cr_block findInst [get_full_name $created]]
  if {$inst eq "NULL"} {
    error "clock repeaters: $name was not created"
  }
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return "[$inst getName]/A"
}

set candidates {}
foreach net [$cr_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  if {[$net getName] in $::clock_line_nets} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $min_hpwl} {
    continue
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  lappend candidates [list [$net getName] [term_xy $driver] \
    [lmap term $loads { list [pin_name $term] {*}[term_xy $term] }]]
}

set nets_repaired 0
foreach candidate $candidates {
  lassign $candidate net_name driver_xy loads
  lassign $driver_xy x0 y0
  set far {}
  foreach load $loads {
    lassign $load pin x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $near} {
      lappend far [list $pin $x $y $distance]
    }
  }
  if {![llength $far]} {
    continue
  }
  incr nets_repaired
  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach load $far {
      lassign $load pin x y
      if {abs($x - $sx) + abs($y - $sy) <= $across} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set cx [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group])}]
    set input [add_repeater $net_name [lmap load $group { lindex $load 0 }] $cx $cy]
    set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
    set more [expr {int(ceil($distance / $spacing)) - 1}]
    for {set j 1} {$j <= $more} {incr j} {
      set f [expr {double($j) / ($more + 1)}]
      set input [add_repeater $net_name [list $input] \
        [expr {$cx + ($x0 - $cx) * $f}] [expr {$cy + ($y0 - $cy) * $f}]]
    }
  }
}
puts "clock repeaters: $repeaters repeaters on $nets_repaired nets over [expr {$min_hpwl / $cr_dbu}] um"
