# every clock sink below the regional gates, the ungated branch and clk_ctl is driven by a
# leaf driver placed among at most leaf_sinks sinks: a copy of its fine gate, or a buffer for
# registers and macros without one; the builder then sees the drivers as the sinks of the
# regional trees, and no tree is built below a fine gate
set leaf_sinks 28
set leaf_span [dbu 20]
set leaf_buffer BUFx4_ASAP7_75t_SL
set macro_buffer BUFx12f_ASAP7_75t_SL
set ::clock_leaf_nets {}

proc pin_point {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

# recursive bisection across the longer side until a group is small and compact enough
proc leaf_groups {terms limit span} {
  set points {}
  foreach term $terms {
    lappend points [list $term {*}[pin_point $term]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= 1 || ([llength $terms] <= $limit && $width + $height <= $span)} {
    return [list $terms]
  }
  # the cut keeps whole groups of the limit on each side where it can, so that few
  # groups end up half full
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set count [llength $points]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set half [expr {$count * ($parts / 2) / $parts}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] { lindex $point 0 }]
  set second [lmap point [lrange $points $half end] { lindex $point 0 }]
  return [concat [leaf_groups $first $limit $span] [leaf_groups $second $limit $span]]
}

proc group_centre {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [pin_point $term] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

proc leaf_net {name} {
  set net [new_net $name]
  lappend ::clock_leaf_nets $name
  return $net
}

proc is_register_clock {term} {
  set master [[$term getInst] getMaster]
  return [expr {[regexp {^(SDFH|DFF|DLL)} [$master getName]] && [[$term getMTerm] getName] eq "CLK"}]
}

proc is_macro_clock {term} {
  return [expr {[[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getSigType] eq "CLOCK"}]
}

# fine gates: the gate keeps the first group and a copy takes each other group, on the
# same clock, enable and scan enable nets
set regional [lmap name $gate_names { set gate($name) }]
set fine_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $regional} {
    lappend fine_gates $inst
  }
}
set copies 0
foreach inst $fine_gates {
  set out_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach term [$out_net getITerms] {
    if {[$term isInputSignal] && [is_register_clock $term]} {
      lappend loads $term
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set groups [leaf_groups $loads $leaf_sinks $leaf_span]
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$inst findITerm $pin] getNet]
  }
  foreach group $groups index [lsearch -all $groups *] {
    set master [expr {[llength $group] > 12 ? "ICGx3_ASAP7_75t_SL" : "ICGx2_ASAP7_75t_SL"}]
    if {$index == 0} {
      swap_to $inst $master
      place_at $inst [free_spot {*}[group_centre $group]] 0
      $out_net setSigType CLOCK
      lappend ::clock_leaf_nets [$out_net getName]
      continue
    }
    set copy [odb::dbInst_create $block [$db findMaster $master] "[$inst getName]_copy_$index"]
    place_at $copy [free_spot {*}[group_centre $group]] 0
    dict for {pin net} $inputs {
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [leaf_net "[$out_net getName]_copy_$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach term $group {
      $term disconnect
      $term connect $copy_net
    }
    incr copies
  }
}
puts "clock trunk: [llength $fine_gates] fine gates, $copies copies added"

# registers and macros straight on a regional net, the ungated branch or clk_ctl get a
# buffer per group, which stands in for the delay of a fine gate
set leaf_roots [concat [lmap name $gate_names { [$gate($name) findITerm GCLK] getNet }] \
  [list $tap_net(ungated) [[$ctl_mux findITerm Y] getNet]]]
set buffers 0
foreach root $leaf_roots {
  set registers {}
  set macros {}
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[is_macro_clock $term]} {
      lappend macros [list $term]
    } elseif {[is_register_clock $term]} {
      lappend registers $term
    }
  }
  set groups $macros
  if {[llength $registers]} {
    set groups [concat $groups [leaf_groups $registers $leaf_sinks $leaf_span]]
  }
  foreach group $groups {
    set master [expr {[is_macro_clock [lindex $group 0]] ? $macro_buffer : $leaf_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_leaf_buffer_$buffers]
    place_at $buffer [free_spot {*}[group_centre $group]] 0
    set net [leaf_net clock_leaf_$buffers]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    incr buffers
  }
}
puts "clock trunk: $buffers leaf buffers on the regional nets, the ungated branch and clk_ctl"

# the builder skips special nets, so the leaf nets stay as placed; post_cts.tcl clears the
# flag again before routing
foreach name $::clock_leaf_nets {
  [$block findNet $name] setSpecial
}
