# every clock sink below the regional gates, the ungated branch and clk_ctl is driven by a
# leaf driver placed among at most leaf_sinks sinks: a copy of its fine gate, or a buffer for
# registers and macros without one; the builder then sees the drivers as the sinks of the
# regional trees, and no tree is built below a fine gate
set leaf_sinks 28
set leaf_span [dbu 20]
set leaf_buffer BUFx4_ASAP7_75t_SL
# a BUFx4 driving 28 registers over 51 um of wire gave 60.1 ps at their clock pins at TT,
# over sign-off's 60 ps (record route-15), so groups above large_leaf sinks get a BUFx5
set large_leaf_buffer BUFx5_ASAP7_75t_SL
set large_leaf 20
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

# tree sizes, shared by the subtrees of the fine gates and the branch trees below
set cluster_sinks 10
set cluster_span [dbu 25]
set region_sinks 16
set region_span [dbu 100]
set cluster_buffer BUFx12f_ASAP7_75t_SL
set region_buffer BUFx16f_ASAP7_75t_SL
set ::clock_feed_nets {}
set ::clock_line_nets {}
set ::gate_level {}

# fine gates
# a gate whose registers form one leaf group drives them itself. A larger gate drives leaf
# buffers, and is copied once for each cluster of them in the place of a cluster buffer, so
# that the branch keeps its depth. In run route-5 a copy per leaf group gave the big gates
# 12 to 32 copies on one enable net, whose buffering over 100 to 160 um took about 300 ps
# of the cycle (setup -99.5 ps at the copies' enables); a copy per region of clusters put
# the gates 196 ps ahead of their registers and missed setup at the enables by up to 207 ps
# before repair (tree study on the placement of run route-7)
set regional [lmap name $gate_names { set gate($name) }]
set fine_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $regional} {
    lappend fine_gates $inst
  }
}
set copies 0
set gate_buffers 0
set gate_buffers_removed 0

proc gate_copy {inst index master group} {
  if {$index == 0} {
    swap_to $inst $master
    place_at $inst [free_spot {*}[group_centre $group]] 0
    return $inst
  }
  set copy [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] "[$inst getName]_copy_$index"]
  place_at $copy [free_spot {*}[group_centre $group]] 0
  foreach pin {CLK ENA SE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  return $copy
}

proc move_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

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
  $out_net setSigType CLOCK
  lappend ::clock_feed_nets [$out_net getName]
  set groups [leaf_groups $loads $leaf_sinks $leaf_span]

  # one leaf group
  # an ICGx3 with 27 registers took 52 ps and left 81 ps of slew at SS (run route-4)
  if {[llength $groups] == 1} {
    set size [llength $loads]
    gate_copy $inst 0 [expr {$size > 16 ? "ICGx5_ASAP7_75t_SL" : ($size > 8 ? "ICGx4_ASAP7_75t_SL" : "ICGx3_ASAP7_75t_SL")}] $loads
    dict set ::gate_level [$inst getName] leaf
    continue
  }

  # leaf buffers
  set leaf_inputs {}
  foreach group $groups {
    set master [expr {[llength $group] > $large_leaf ? $large_leaf_buffer : $leaf_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_gate_leaf_$gate_buffers]
    place_at $buffer [free_spot {*}[group_centre $group]] 0
    set net [leaf_net clock_gate_leaf_$gate_buffers]
    move_loads $group $net
    [$buffer findITerm Y] connect $net
    lappend leaf_inputs [$buffer findITerm A]
    incr gate_buffers
  }

  # a copy of the gate for each cluster of leaf buffers, in the place of the cluster
  # buffer; a copy with a single leaf group drives its registers itself
  set clusters [leaf_groups $leaf_inputs $cluster_sinks $cluster_span]
  foreach group $clusters index [lsearch -all $clusters *] {
    if {[llength $group] == 1} {
      set buffer [[lindex $group 0] getInst]
      set registers [lmap term [[[$buffer findITerm Y] getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      set size [llength $registers]
      set master [expr {$size > 16 ? "ICGx5_ASAP7_75t_SL" : ($size > 8 ? "ICGx4_ASAP7_75t_SL" : "ICGx3_ASAP7_75t_SL")}]
      set level leaf
    } else {
      set master ICGx5_ASAP7_75t_SL
      set level cluster
    }
    set copy [gate_copy $inst $index $master $group]
    set net $out_net
    if {$index > 0} {
      set net [new_net "[$out_net getName]_copy_$index"]
      lappend ::clock_feed_nets [$net getName]
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    if {$level eq "leaf"} {
      set leaf_net [[$buffer findITerm Y] getNet]
      move_loads $registers $net
      set ::clock_leaf_nets [lsearch -all -inline -not -exact $::clock_leaf_nets [$leaf_net getName]]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf_net
      incr gate_buffers_removed
    } else {
      foreach term $group {
        $term connect $net
      }
    }
    dict set ::gate_level [$copy getName] $level
  }
}
puts "clock trunk: [llength $fine_gates] fine gates, $copies copies added, [expr {$gate_buffers - $gate_buffers_removed}] leaf buffers below them"
puts "clock trunk: fine gates and copies at leaf and cluster level: [llength [lsearch -all [dict values $::gate_level] leaf]],\
 [llength [lsearch -all [dict values $::gate_level] cluster]]"

# scan enables of the gate copies
# every copy joins its gate's scan enable net, which then runs through the whole group; in
# run route-4 such nets of 72 pins reached 465 ps of slew in sign-off's extraction while
# the global-route estimate kept them under the limit, so each cluster of copies gets a
# buffer of its own
set enable_buffers 0
foreach inst $fine_gates {
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    continue
  }
  set enable_pins {}
  foreach term [$enable_net getITerms] {
    set load [$term getInst]
    if {[$term isInputSignal] && ($load eq $inst || [string match "[$inst getName]_copy_*" [$load getName]])} {
      lappend enable_pins $term
    }
  }
  if {[llength $enable_pins] < 4} {
    continue
  }
  foreach group [leaf_groups $enable_pins 8 [dbu 30]] {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_enable_buffer_$enable_buffers]
    place_at $buffer [free_spot {*}[group_centre $group]] 0
    set net [odb::dbNet_create $block scan_enable_copy_$enable_buffers]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    incr enable_buffers
  }
}
puts "clock trunk: $enable_buffers scan enable buffers for the gate copies"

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
    set master [expr {[llength $group] > $large_leaf ? $large_leaf_buffer : $leaf_buffer}]
    if {[is_macro_clock [lindex $group 0]]} {
      set master $macro_buffer
    }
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

# branch trees
# below each regional gate and the ungated buffer the tree is built here rather than by the
# builder, whose trees took five to eight levels and up to 300 ps below the gates in run
# route-4. Leaf drivers are grouped into clusters of at most cluster_sinks within
# cluster_span, each driven by a cluster buffer, and cluster buffers and fine gates at
# cluster level into regions within region_span, each driven by a region buffer. Region
# buffers are fed from the branch root by feed lines
set feed_step [dbu 60]
set feed_buffer BUFx16f_ASAP7_75t_SL
set line_ends 4
set line_span [dbu 40]
set line_count 0
set cluster_count 0
set region_count 0
set feed_count 0

# repeaters are spaced along the straight line from the root to the line's end, not along an
# x-first path. Every branch root sits in the trunk's band across the staging macros, where
# M6 is the only horizontal clock layer; x-first lines ran their first legs in that band
# side by side, and the router took them round at up to 2.6 times their length (record
# route-16)
proc feed_points {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {$length / $step}]
  set points [list $from]
  for {set index 1} {$index <= $count} {incr index} {
    set part [expr {double($index) / ($count + 1)}]
    lappend points [list [expr {round($x0 + $part * ($x1 - $x0))}] [expr {round($y0 + $part * ($y1 - $y0))}]]
  }
  return $points
}

foreach branch [concat $gate_names ungated ctl] {
  if {$branch eq "ungated"} {
    set root $tap_net(ungated)
  } elseif {$branch eq "ctl"} {
    set root [[$ctl_mux findITerm Y] getNet]
  } else {
    set root [[$gate($branch) findITerm GCLK] getNet]
  }
  set root_point [[[driver_of $root] getInst] getLocation]
  # fine gates and copies at cluster level join the regions
  set loads {}
  set cluster_inputs {}
  foreach term [$root getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set name [[$term getInst] getName]
    if {[dict exists $::gate_level $name] && [dict get $::gate_level $name] eq "cluster"} {
      $term disconnect
      lappend cluster_inputs $term
    } else {
      lappend loads $term
    }
  }

  # clusters; a lone leaf driver takes the cluster buffer's place
  set clusters {}
  if {[llength $loads]} {
    set clusters [leaf_groups $loads $cluster_sinks $cluster_span]
  }
  foreach group $clusters {
    if {[llength $group] == 1} {
      [lindex $group 0] disconnect
      lappend cluster_inputs [lindex $group 0]
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $cluster_buffer] clock_cluster_${branch}_$cluster_count]
    place_at $buffer [free_spot {*}[group_centre $group]] 0
    set net [new_net clock_cluster_${branch}_$cluster_count]
    lappend ::clock_feed_nets [$net getName]
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term disconnect
      $term connect $net
    }
    lappend cluster_inputs [$buffer findITerm A]
    incr cluster_count
  }

  # regions; the inputs of a region of one or two clusters are region ends themselves,
  # since the feed line's last repeater can drive them and a region buffer would only add
  # a level (the register file's two clusters, 14 um apart, had one in run route-8)
  set regions {}
  if {[llength $cluster_inputs]} {
    set regions [leaf_groups $cluster_inputs $region_sinks $region_span]
  }
  set ends {}
  foreach group $regions {
    if {[llength $group] <= 2} {
      lappend ends {*}$group
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster $region_buffer] clock_region_${branch}_$region_count]
    place_at $buffer [free_spot {*}[group_centre $group]] 0
    set net [new_net clock_region_${branch}_$region_count]
    lappend ::clock_feed_nets [$net getName]
    [$buffer findITerm Y] connect $net
    foreach term $group {
      $term connect $net
    }
    lappend ends [$buffer findITerm A]
    incr region_count
  }

  # feed lines from the branch root, a head buffer beside it and a repeater every
  # feed_step; up to line_ends region ends within line_span share one line, whose last
  # repeater drives them all
  foreach group [leaf_groups $ends $line_ends $line_span] {
    set point [free_spot {*}[group_centre $group]]
    set previous $root
    set points [feed_points $root_point $point $feed_step]
    foreach feed_point $points link [lsearch -all $points *] {
      set repeater [odb::dbInst_create $block [$db findMaster $feed_buffer] clock_feed_${branch}_${line_count}_$link]
      place_at $repeater [free_spot {*}$feed_point] 0
      [$repeater findITerm A] connect $previous
      set previous [new_net clock_feed_${branch}_${line_count}_$link]
      lappend ::clock_feed_nets [$previous getName]
      lappend ::clock_line_nets [$previous getName]
      [$repeater findITerm Y] connect $previous
      incr feed_count
    }
    foreach term $group {
      $term connect $previous
    }
    incr line_count
  }
  lappend ::clock_feed_nets [$root getName]
}
puts "clock trunk: $cluster_count cluster buffers, $region_count region buffers, $line_count feed lines of $feed_count buffers"

# the builder skips special nets, so the leaf nets and feed lines stay as placed;
# post_cts.tcl clears the flag again before routing
foreach name [concat $::clock_leaf_nets $::clock_feed_nets] {
  [$block findNet $name] setSpecial
}
