read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

proc signal_input {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return $term
    }
  }
  error "chain table: [$inst getName] has no input"
}

# a clock net's domain, traced back through the tree to the clock multiplexer that drives it
proc clock_domain {net} {
  upvar #0 domain_of domain_of
  set start [$net getName]
  if {[info exists domain_of($start)]} {
    return $domain_of($start)
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "chain table: clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[string match u_clock_mux_ctl.* [$inst getName]]} {
      return [set domain_of($start) clk_ctl]
    }
    if {[string match u_clock_mux_root.* [$inst getName]]} {
      return [set domain_of($start) clk_core]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[signal_input $inst] getNet]
    }
  }
  error "chain table: clock net $start is deeper than 64 cells"
}

# the next scan cell after a net: an SI or lockup latch input, reached through buffers and
# inverters that repair put on the chain, or a scan_out port; functional loads are passed by
proc successor {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net parity
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName] $parity]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

set table [open $::env(HANDOFF_CHAINS) w]
set order [open $::env(HANDOFF_CHAIN_CELLS) w]
puts $table [join {chain scan_in scan_out flops clk_ctl_flops clk_core_flops lockup_latches inversions first_flop last_flop} ,]
puts $order [join {chain position cell kind clock} ,]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in "scan_in\[$chain\]"
  set net [[$block findBTerm $port_in] getNet]
  set flops 0
  set count(clk_ctl) 0
  set count(clk_core) 0
  set latches {}
  set flop_names {}
  set inversions 0
  set cells {}
  while {1} {
    set next [successor $net]
    if {[llength $next] != 1} {
      error "chain table: chain $chain has [llength $next] successors after [llength $cells] cells: [lmap item $next { lindex $item 0 }]"
    }
    lassign [lindex $next 0] kind target parity
    incr inversions $parity
    if {$kind eq "port"} {
      set port_out $target
      break
    }
    set inst $target
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    # names as the netlist writes them, without the database's escapes
    lappend cells [string map {\\ {}} [$inst getName]]
    puts $order [join [list $chain [llength $cells] [lindex $cells end] $kind $domain] ,]
    if {$kind eq "latch"} {
      lappend latches [lindex $cells end]
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      lappend flop_names [lindex $cells end]
      incr count($domain)
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $cells] > 100000} {
      error "chain table: chain $chain does not end"
    }
  }
  puts $table [join [list $chain $port_in $port_out $flops $count(clk_ctl) $count(clk_core) \
    [expr {[llength $latches] ? [join $latches " "] : "none"}] $inversions \
    [lindex $flop_names 0] [lindex $flop_names end]] ,]
  puts [format "chain table: chain %2d, %s to %s, %4d flops (%d clk_ctl, %d clk_core), %d lockup latches" \
    $chain $port_in $port_out $flops $count(clk_ctl) $count(clk_core) [llength $latches]]
  incr total $flops
}
close $table
close $order
puts "chain table: $chain_count chains, $total flops, $::env(HANDOFF_CHAINS)"
