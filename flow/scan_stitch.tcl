set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAINS)
set strip [expr {round(4.32 * $dbu)}]
set core_x0 [[$block getCoreArea] xMin]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# a clock net's domain, traced back through buffers, inverters and clock gates to the
# clock multiplexer that drives it
proc clock_domain {net} {
  upvar 1 domain_of domain_of
  set start [$net getName]
  if {[info exists domain_of($start)]} {
    return $domain_of($start)
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match u_clock_mux_ctl.* $name]} {
      set domain_of($start) ctl
      return ctl
    }
    if {[string match u_clock_mux_root.* $name]} {
      set domain_of($start) core
      return core
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net $start passes $name ($master)"
    }
  }
  error "scan stitch: clock net $start is deeper than 32 cells"
}

proc output_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].$pin"]
    $term connect $net
  }
  return $net
}

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops in chain order
# each domain in a serpentine over vertical strips from the west edge; every chain takes
# its share of clk_ctl flops and then its share of clk_core flops, so each scan_in, timed
# on clk_ctl, meets a clk_ctl flop, and the one change of domain, to clk_core, whose tree
# is the deeper one, passes a lockup latch on the launching clock
set flops(ctl) {}
set flops(core) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {($x - $core_x0) / $strip}]
  set height [expr {$column % 2 ? -$y : $y}]
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  lappend flops($domain) [list $column $height $inst]
}
foreach domain {ctl core} {
  set order($domain) {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($domain)]] {
    lappend order($domain) [list $domain [lindex $entry 2]]
  }
}
set total [expr {[llength $order(ctl)] + [llength $order(core)]}]
puts "scan stitch: [llength $flops(ctl)] clk_ctl and [llength $flops(core)] clk_core scan flops"
if {[llength $order(core)] < $chain_count || [llength $order(ctl)] < $chain_count} {
  error "scan stitch: too few flops of a domain for $chain_count chains"
}

# chains of equal length
# SDFH has only QN, so every flop inverts and the parity of a chain is its length
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  foreach domain {ctl core} {
    set count [llength $order($domain)]
    set first [expr {($chain * $count) / $chain_count}]
    set last [expr {(($chain + 1) * $count) / $chain_count - 1}]
    lappend members {*}[lrange $order($domain) $first $last]
  }

  # scan_in, through its port buffer
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  set loads [lmap term [$in_net getITerms] { $term getInst }]
  if {[llength $loads] == 0} {
    lassign [[lindex $members 0 1] getLocation] x y
    set buffer [add_cell $buffer_master "scan_in_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $in_net
    set in_net [output_net $buffer Y]
  } elseif {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set in_net [output_net [lindex $loads 0] Y]
  } else {
    error "scan stitch: scan_in\[$chain\] already drives logic"
  }

  set previous_net $in_net
  set previous_domain ""
  set previous_flop ""
  set cells {}
  set latches 0
  foreach member $members {
    lassign $member domain flop
    set data_in $previous_net
    if {$previous_domain eq "ctl" && $domain eq "core"} {
      lassign [$previous_flop getLocation] x y
      set latch [add_cell $latch_master "scan_lockup_$chain" $x $y]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set data_in [output_net $latch Q]
      lappend cells [$latch getName]
      incr latches
    } elseif {$previous_domain eq "core" && $domain eq "ctl"} {
      error "scan stitch: chain $chain passes from clk_core to clk_ctl"
    }
    [$flop findITerm SI] connect $data_in
    set previous_net [output_net $flop QN]
    set previous_domain $domain
    set previous_flop $flop
    lappend cells [$flop getName]
  }

  # scan_out, from its port buffer or from a new one in place of the tie
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$tie getName]"
      }
      $driver disconnect
      odb::dbInst_destroy $tie
    }
    lassign [$previous_flop getLocation] x y
    set buffer [add_cell $buffer_master "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm Y] connect $out_net
  }
  set buffer_in [$buffer findITerm A]
  set old_net [$buffer_in getNet]
  $buffer_in disconnect
  if {$old_net ne "NULL"} {
    set old_driver [driver_of $old_net]
    if {$old_driver ne "" && [string match TIE* [[[$old_driver getInst] getMaster] getName]]
        && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [$old_driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  $buffer_in connect $previous_net

  set length [llength $members]
  lappend records [list $chain $length $latches $cells]
  puts [format "scan stitch: chain %2d, %4d flops, %d lockup latches, inversion parity %d" \
    $chain $length $latches [expr {$length % 2}]]
}

# chain record for the shift simulation
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file "\{\"chains\": \["
foreach record $records {
  lassign $record chain length latches cells
  set names [join [lmap name $cells { format "\"%s\"" [string map {\\ \\\\ \" \\\"} $name] }] ", "]
  puts -nonewline $file [format "  \{\"index\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"flops\": %d, \"lockup_latches\": %d, \"inversions\": %d, \"parity\": %d, \"cells\": \[%s\]\}" \
    $chain $chain $chain $length $latches $length [expr {$length % 2}] $names]
  puts $file [expr {$chain < $chain_count - 1 ? "," : ""}]
}
puts $file "\]\}"
close $file
puts "scan stitch: $total flops in $chain_count chains, record in $::env(RESULTS_DIR)/scan_chains.json"

# the new buffers and latches take their supplies
global_connect
