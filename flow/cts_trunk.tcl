# the flow sources this file inside a procedure, so the values that the procedures below
# read are declared global
global dbu core keepouts site_width row_height
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set trunk_buffer BUFx12f_ASAP7_75t_SL
set ::trunk_cells {}
set ::trunk_points {}
set hub_buffer BUFx16f_ASAP7_75t_SL

# clock wires are estimated on M3 and M4: the routed clock wiring of run route-1 lay two
# thirds on M2 to M4, and its insertion came out 17% above an estimate on M5 and M6
set_wire_rc -clock -layers {M3 M4}

proc dbu {um} {
  upvar #0 dbu dbu
  return [expr {round($um * $dbu)}]
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc only_inst {pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock trunk: [llength $found] cells match $pattern ($master_pattern)"
  }
  return [lindex $found 0]
}

# keep-outs: every macro with its halo and two microns more
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [dbu 3.1]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc blocked {x y} {
  upvar #0 keepouts keepouts core core
  set edge [dbu 2]
  if {$x < [$core xMin] + $edge || $x > [$core xMax] - $edge || $y < [$core yMin] + $edge || $y > [$core yMax] - $edge} {
    return 1
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# nearest free point, searched in steps of half a micron along x first
proc free_spot {x y} {
  set step [dbu 0.5]
  for {set ring 0} {$ring < 400} {incr ring} {
    foreach dx [list [expr {$ring * $step}] [expr {-$ring * $step}]] {
      for {set dy 0} {$dy <= $ring} {incr dy} {
        foreach sign {1 -1} {
          set px [expr {$x + $dx}]
          set py [expr {$y + $sign * $dy * $step}]
          if {![blocked $px $py]} {
            return [list $px $py]
          }
        }
      }
    }
  }
  error "clock trunk: no free spot near [um $x] [um $y]"
}

proc place_at {inst point {trunk 1}} {
  upvar #0 core core site_width site_width row_height row_height
  lassign $point x y
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  # two clock cells on one spot would put two sinks of one net on one point, and the tree
  # builder then drops one of them
  while {[dict exists $::trunk_points "$x $y"]} {
    incr x [expr {4 * $site_width}]
  }
  dict set ::trunk_points "$x $y" 1
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$trunk} {
    lappend ::trunk_cells $inst
  }
}

proc new_cell {master_name name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  place_at $inst $point
  return $inst
}

proc swap_to {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock trunk: no cell $master_name"
  }
  $inst swapMaster $master
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# trunk cells found by query
set port_net [[$block findBTerm clk_core] getNet]
set port_loads [lmap term [$port_net getITerms] { $term getInst }]
if {[llength $port_loads] != 1 || ![string match u_clock_mux_root.* [[lindex $port_loads 0] getName]]} {
  error "clock trunk: clk_core should drive only the root multiplexer"
}
set root_mux [lindex $port_loads 0]
set root_net [[$root_mux findITerm Y] getNet]
# the divider register drives the naming buffer through an inverter, since the mapped flop
# has only QN
set name_buffer [only_inst u_clock_divider.u_name_buffer BUF*]
set divider_flop [[driver_of [[$name_buffer findITerm A] getNet]] getInst]
while {[regexp {^(BUF|INV)} [[$divider_flop getMaster] getName]]} {
  set divider_inverter $divider_flop
  set divider_flop [[driver_of [[$divider_flop findITerm A] getNet]] getInst]
}
set ctl_mux [only_inst u_clock_mux_ctl.u_mux AO22*]
set gate_names {tx_control bank0 bank1 rx}
foreach name $gate_names {
  set gate($name) [only_inst u_cg_${name}.* ICG*]
}

# regions from the macros: two bank groups of four staging macros, west and east of the
# transmit column, and the receive buffer as two columns of two
set staging {}
set receive {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend staging [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
    fakeram7_64x256 { lappend receive [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] }
  }
}
if {[llength $staging] != 8 || [llength $receive] != 4} {
  error "clock trunk: expected 8 staging and 4 receive macros"
}
set staging [lsort -integer -index 0 $staging]
set receive [lsort -integer -index 0 $receive]
set band_y [expr {([lindex $staging 0 2] + [lindex $staging 0 3]) / 2}]
set center_x [expr {([$die xMin] + [$die xMax]) / 2}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2}]

# taps: the transmit column's middle, the channel of each bank group nearer the die
# centre, and the receive channel between its two macro columns
set tap(tx_control) [list [expr {([lindex $staging 3 1] + [lindex $staging 4 0]) / 2}] $band_y]
foreach name {bank0 bank1} first {0 4} {
  set best ""
  foreach pair {0 2} {
    set west [lindex $staging [expr {$first + $pair}] 1]
    set east [lindex $staging [expr {$first + $pair + 1}] 0]
    set x [expr {($west + $east) / 2}]
    if {$best eq "" || abs($x - $center_x) < abs($best - $center_x)} {
      set best $x
    }
  }
  set tap($name) [list $best $band_y]
}
set receive_y [expr {([lindex $receive 0 2] + [lindex $receive 0 3] + [lindex $receive 1 2] + [lindex $receive 1 3]) / 4}]
set tap(rx) [list [expr {([lindex $receive 1 1] + [lindex $receive 2 0]) / 2}] $receive_y]

# hub in the middle of the taps' bounding box, where the longest arm, to which every arm
# is matched, is shortest
set tap_xs [lmap name {tx_control bank0 bank1 rx} { lindex $tap($name) 0 }]
set tap_ys [lmap name {tx_control bank0 bank1 rx} { lindex $tap($name) 1 }]
set hub [free_spot [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}] \
  [expr {([tcl::mathfunc::min {*}$tap_ys] + [tcl::mathfunc::max {*}$tap_ys]) / 2}]]
puts [format "clock trunk: hub at %.2f %.2f um, die centre %.2f %.2f um" [um [lindex $hub 0]] [um [lindex $hub 1]] \
  [um $center_x] [um $center_y]]

# pin, input buffer, stem on M5 to the root multiplexer and the hub buffer
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core yMin] + [dbu 1.0]}]]
set input_buffer [new_cell $trunk_buffer clock_input_buffer [free_spot {*}$pin_point]]
set stem [new_net clock_stem]
[$root_mux findITerm A1] disconnect
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm Y] connect $stem
[$root_mux findITerm A1] connect $stem
place_at $root_mux [free_spot [lindex $hub 0] [expr {[lindex $hub 1] - [dbu 1.5]}]]
place_at [only_inst u_clock_mux_root.u_select_inverter INV*] [free_spot [lindex $hub 0] [expr {[lindex $hub 1] - [dbu 3]}]] 0

# the hub buffer takes every load of the root net, and drives the five arms, the divider
# and the shift clock of the clk_ctl multiplexer
set hub_cell [new_cell $hub_buffer clock_hub_buffer [free_spot {*}$hub]]
set hub_net [new_net clock_hub]
set root_loads {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend root_loads $term
  }
}
foreach term $root_loads {
  $term disconnect
}
[$hub_cell findITerm A] connect $root_net
[$hub_cell findITerm Y] connect $hub_net

# divider beside the hub, ahead of the balanced sinks, on SLVT cells strong enough for
# the clk_ctl tree
swap_to $divider_flop DFFHQNx3_ASAP7_75t_SL
swap_to $divider_inverter INVx4_ASAP7_75t_SL
swap_to $name_buffer BUFx12f_ASAP7_75t_SL
foreach inst [list $divider_flop $divider_inverter $name_buffer $ctl_mux \
    [only_inst u_clock_mux_ctl.u_select_inverter INV*]] offset {1.5 3.0 4.5 6.0 7.5} {
  place_at $inst [free_spot [lindex $hub 0] [expr {[lindex $hub 1] + [dbu $offset]}]] 0
}
# the divider's next-state gate too, so that its output net stays short
set next_state [driver_of [[$divider_flop findITerm D] getNet]]
if {$next_state ne ""} {
  place_at [$next_state getInst] [free_spot [expr {[lindex $hub 0] + [dbu 2.0]}] [expr {[lindex $hub 1] + [dbu 3.0]}]] 0
}

set ::ctl_mux_point [$ctl_mux getLocation]
puts [format "clock trunk: clk_ctl multiplexer at %.2f %.2f um" {*}[lmap value $::ctl_mux_point { um $value }]]

# shift clock of the clk_ctl multiplexer
# in shift the multiplexer bypasses the divider, whose register, inverter and naming buffer
# delay clk_ctl by about 100 ps at SS; without the same delay on the shift input the
# clk_ctl registers shift that much earlier than in func, and the paths from them to
# clk_core registers missed hold by 83 ps at FF (run route-4). The divider is clocked from
# the root net after the tree (trunk_restore.tcl), a hub buffer ahead of this chain, so
# the chain is that much shorter than the divider path
set shift_cells {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set previous $hub_net
foreach master_name $shift_cells index [lsearch -all $shift_cells *] {
  set cell [new_cell $master_name clock_shift_delay_$index \
    [free_spot [expr {[lindex $hub 0] - [dbu 3.0]}] [expr {[lindex $hub 1] + [dbu [expr {1.5 + 1.5 * $index}]]}]]]
  [$cell findITerm A] connect $previous
  set previous [new_net clock_shift_delay_$index]
  [$cell findITerm Y] connect $previous
}
set shift_net $previous
$shift_net setSpecial
for {set index 0} {$index < [llength $shift_cells] - 1} {incr index} {
  [$block findNet clock_shift_delay_$index] setSpecial
}

# balanced arms
# every arm is a driver at the hub and a repeater that splits the arm's length in two;
# the shorter arms detour through a repeater placed off the straight line, so that every
# arm has the length of the longest and all four gates see the same wire and cells
set longest 0
foreach name $gate_names {
  set longest [expr {max($longest, [distance $hub $tap($name)])}]
}
lassign $hub hub_x hub_y
foreach name $gate_names index {0 1 2 3} {
  lassign $tap($name) tap_x tap_y
  set extra [expr {($longest - [distance $hub $tap($name)]) / 2}]
  set middle_x [expr {($hub_x + $tap_x) / 2}]
  set middle_y [expr {($hub_y + $tap_y) / 2}]
  # a detour goes towards the nearer long edge, where the rows are free of macros
  set sign [expr {$middle_y > $center_y ? 1 : -1}]
  if {[blocked $middle_x [expr {$middle_y + $sign * $extra}]] && ![blocked $middle_x [expr {$middle_y - $sign * $extra}]]} {
    set sign [expr {-$sign}]
  }
  set repeater_point [free_spot $middle_x [expr {$middle_y + $sign * $extra}]]
  set driver [new_cell $trunk_buffer clock_arm_driver_$name \
    [free_spot [expr {$hub_x + [dbu [expr {1.5 * $index - 2.25}]]}] [expr {$hub_y - [dbu 3.0]}]]]
  set repeater [new_cell $trunk_buffer clock_arm_repeater_$name $repeater_point]
  set arm($name) [new_net clock_arm_$name]
  set tap_net($name) [new_net clock_tap_$name]
  [$driver findITerm A] connect $hub_net
  [$driver findITerm Y] connect $arm($name)
  [$repeater findITerm A] connect $arm($name)
  [$repeater findITerm Y] connect $tap_net($name)
  place_at $gate($name) [free_spot {*}$tap($name)]
  puts [format "clock trunk: arm %-10s tap %7.2f %6.2f um, repeater %7.2f %6.2f um, length %.1f um" $name \
    [um $tap_x] [um $tap_y] [um [lindex $repeater_point 0]] [um [lindex $repeater_point 1]] \
    [um [expr {[distance $hub $repeater_point] + [distance $repeater_point $tap($name)]}]]]
}

# the ungated branch starts at the hub; its tree spans the die, which makes up for the arm
# and the gate that its sinks skip
set ungated_buffer [new_cell $hub_buffer clock_ungated_buffer [free_spot $hub_x [expr {$hub_y + [dbu 7.5]}]]]
set tap_net(ungated) [new_net clock_tap_ungated]
[$ungated_buffer findITerm A] connect $hub_net
[$ungated_buffer findITerm Y] connect $tap_net(ungated)
set arm_names [concat $gate_names ungated]

# loads of the old root net onto their branches
set ungated_count 0
foreach term $root_loads {
  set inst [$term getInst]
  set found ""
  foreach name $gate_names {
    if {$inst eq $gate($name)} {
      set found $name
    }
  }
  if {$found ne ""} {
    $term connect $tap_net($found)
  } elseif {$inst eq $divider_flop} {
    $term connect $hub_net
  } elseif {$inst eq $ctl_mux} {
    $term connect $shift_net
  } else {
    $term connect $tap_net(ungated)
    incr ungated_count
  }
}
puts "clock trunk: $ungated_count sinks on the ungated branch"
foreach name $gate_names {
  if {[[$gate($name) findITerm CLK] getNet] ne $tap_net($name)} {
    error "clock trunk: $name gate is not on its arm"
  }
}

# clock gates and multiplexers on SLVT
foreach inst [list $root_mux $ctl_mux] {
  swap_to $inst AO22x2_ASAP7_75t_SL
}
foreach name $gate_names {
  swap_to $gate($name) ICGx8DC_ASAP7_75t_SL
}
source $::env(FLOW_SCRIPTS)/cts_leaf.tcl

# trunk wiring: double spacing on M5 and M6 at the layers' minimum widths
set tech [$db getTech]
set widths {}
set spacings {}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set factor [expr {$layer_name in {M5 M6} ? 2 : 1}]
  lappend widths $layer_name [um [$layer getWidth]]
  lappend spacings $layer_name [um [expr {$factor * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set ::trunk_nets [concat [list $port_net $stem $root_net $hub_net] [lmap name $gate_names { set arm($name) }]]
foreach net $::trunk_nets {
  $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  $net setSigType CLOCK
}

# leaf trees below the gates and the ungated branch
# the builder skips the arms and taps, which have one sink each, and builds the regions
# and the nets behind their fine gates as one clock, balanced against each other; the hub
# net is marked special for the build, so that the builder does not buffer it again, and
# the arms are restored afterwards (trunk_restore.tcl)
$hub_net setSpecial
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -apply_ndr none]
