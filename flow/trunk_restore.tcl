set block [ord::get_db_block]
set hub_net [$block findNet clock_hub]
$hub_net clearSpecial

proc inst_driving {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getSigType] ne "POWER" && [[$term getMTerm] getSigType] ne "GROUND"} {
      return [$term getNet]
    }
  }
  return "NULL"
}

# the builder balances the regions by delay buffers on the arms, which would spread the
# trunk arrivals at the gates; each arm is wired straight again and its buffers go below
# its gate, where they delay the same sinks
set relocated 0
foreach name {tx_control bank0 bank1 rx} {
  set driver [$block findInst clock_arm_driver_$name]
  set repeater [$block findInst clock_arm_repeater_$name]
  set region_gate ""
  foreach inst [$block getInsts] {
    if {[string match u_cg_${name}.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set region_gate $inst
    }
  }
  if {$driver eq "NULL" || $repeater eq "NULL" || $region_gate eq ""} {
    error "trunk restore: arm $name is incomplete"
  }

  # delay buffers on the way from the hub to the gate
  set delays {}
  foreach {inst pin} [list $region_gate CLK $repeater A $driver A] {
    set net [[$inst findITerm $pin] getNet]
    while {[set upstream [inst_driving $net]] ne "" && [string match delaybuf_* [$upstream getName]]} {
      lappend delays [[$upstream getMaster] getName]
      set net [input_net $upstream]
    }
  }
  if {$net ne $hub_net} {
    error "trunk restore: arm $name does not start at the hub"
  }
  foreach {inst pin net_name} [list $driver A clock_hub $repeater A clock_arm_$name $region_gate CLK clock_tap_$name] {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect [$block findNet $net_name]
  }

  # the same buffers between the gate and its tree
  set region_net [[$region_gate findITerm GCLK] getNet]
  set term [$region_gate findITerm GCLK]
  lassign [$region_gate getLocation] x y
  set previous $region_net
  foreach master_name [lreverse $delays] index [lsearch -all $delays *] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_region_delay_${name}_$index]
    $buffer setLocation [expr {$x + 1000 * ($index % 4)}] [expr {$y + 270 * (1 + $index / 4)}]
    $buffer setPlacementStatus PLACED
    set next [odb::dbNet_create $block clock_region_${name}_$index]
    $next setSigType CLOCK
    [$buffer findITerm Y] connect $previous
    [$buffer findITerm A] connect $next
    set previous $next
  }
  if {[llength $delays]} {
    $term disconnect
    $term connect $previous
  }
  incr relocated [llength $delays]
  puts "trunk restore: arm $name straight, [llength $delays] delay buffers below its gate"
}

# the shift clock of the clk_ctl multiplexer goes back onto the hub, and the divider onto
# the root net ahead of the hub buffer, which takes 24 ps off every clk_ctl arrival (the
# divider path reached 485.0 ps at SS against 420 in run route-8)
set root_net [[[$block findInst clock_hub_buffer] findITerm A] getNet]
foreach {pattern pin net} [list u_clock_divider.* CLK $root_net clock_shift_delay_0 A $hub_net] {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] ne "" && [$inst findITerm $pin] ne "NULL"
        && [regexp {^(DFF|BUF)} [[$inst getMaster] getName]]} {
      set term [$inst findITerm $pin]
      $term disconnect
      $term connect $net
    }
  }
}

foreach net [$block getNets] {
  if {[string match clock_shift_delay_* [$net getName]]} {
    $net clearSpecial
  }
}

# the clk_ctl multiplexer was found back beside the register file after the tree step of
# run route-4, 200 um from the divider; it is put back beside the hub
set ctl_mux [$block findInst u_clock_mux_ctl.u_mux]
if {[$ctl_mux getLocation] ne $::ctl_mux_point} {
  puts "trunk restore: clk_ctl multiplexer moved to [$ctl_mux getLocation], placed back at $::ctl_mux_point"
  $ctl_mux setLocation {*}$::ctl_mux_point
  $ctl_mux setPlacementStatus PLACED
}

# delay buffers left without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set changed 1
    }
  }
}
puts "trunk restore: $relocated delay buffers moved below the gates, $removed removed from the arms"

# the trunk is kept from the repair after the tree; its nets stay so to the end, and
# its cells are released before the repair after global routing
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
foreach net $::trunk_nets {
  $net setDoNotTouch 1
}
