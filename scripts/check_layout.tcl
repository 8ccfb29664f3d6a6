# usage: LAYOUT_ODB=6_final.odb openroad -no_init -exit scripts/check_layout.tcl

set plan_aspect 2.5
set aspect_tolerance 0.01
set reserved_period 3
set top_signal_layer M7
set slvt_limit 35.0
set utilization_low 52.0
set utilization_high 75.0

set failures 0
proc report {ok item detail} {
  upvar #0 failures failures
  if {!$ok} {
    incr failures
  }
  puts [format "check-layout: %s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc fatal {message} {
  puts "check-layout: ERROR $message"
  exit 1
}

if {![info exists ::env(LAYOUT_ODB)] || ![file readable $::env(LAYOUT_ODB)]} {
  fatal "cannot read database [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : {(LAYOUT_ODB not set)}}]"
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fatal "$::env(LAYOUT_ODB) holds no block"
}
if {[info exists ::env(LAYOUT_DAMAGE)] && $::env(LAYOUT_DAMAGE) ne ""} {
  if {![file readable $::env(LAYOUT_DAMAGE)]} {
    fatal "cannot read $::env(LAYOUT_DAMAGE)"
  }
  puts "check-layout: damaging the database with $::env(LAYOUT_DAMAGE)"
  source $::env(LAYOUT_DAMAGE)
}
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# reserved M7 tracks: every third track of the grid, counted from the first
set m7 [$tech findLayer M7]
set top [$tech findLayer $top_signal_layer]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  fatal "no M7 track grid"
}
set tracks [$grid getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set half [expr {[$m7 getWidth] / 2}]

# reserved tracks that a box on M7 reaches
proc reserved_hits {x0 x1} {
  upvar #0 first first pitch pitch half half reserved_period period tracks tracks
  set low [expr {int(floor(double($x0 - $half - $first) / $pitch)) + 1}]
  set high [expr {int(ceil(double($x1 + $half - $first) / $pitch)) - 1}]
  set hits {}
  for {set index [expr {max($low, 0)}]} {$index <= $high && $index < [llength $tracks]} {incr index} {
    if {$index % $period == 0} {
      lappend hits $index
    }
  }
  return $hits
}

set blocked {}
proc note_box {layer x0 y0 x1 y1 owner} {
  upvar #0 m7 m7 blocked blocked
  if {$layer ne $m7} {
    return
  }
  foreach index [reserved_hits $x0 $x1] {
    if {![dict exists $blocked $index]} {
      dict set blocked $index $owner
    }
  }
}

# signal wires: every segment and via box, and any shape above the top signal layer
set above {}
set signal_nets 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$net eq "NULL" || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  incr signal_nets
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            note_box $layer [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
              [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}] [$net getName]
            if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
              dict set above [$net getName] [$layer getName]
            }
          }
        }
      } else {
        set layer [$shape getTechLayer]
        note_box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
        if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
          dict set above [$net getName] [$layer getName]
        }
      }
    }
  }
}
if {$signal_nets == 0} {
  fatal "no routed signal net in $::env(LAYOUT_ODB)"
}

# supply wires, block pins and macro obstructions
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          note_box [$via_box getTechLayer] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] [$net getName]
        }
        continue
      }
      note_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      note_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$term getName]"
      if {[$term getSigType] eq "SIGNAL" && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        dict set above "pin [$term getName]" [[$box getTechLayer] getName]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  # macros stand R0 or MY, so an obstruction is shifted, and mirrored across the macro for MY
  set box [$inst getBBox]
  set width [$master getWidth]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne $m7} {
      continue
    }
    set x0 [expr {$mirrored ? $width - [$obstruction xMax] : [$obstruction xMin]}]
    set x1 [expr {$mirrored ? $width - [$obstruction xMin] : [$obstruction xMax]}]
    note_box $m7 [expr {[$box xMin] + $x0}] [expr {[$box yMin] + [$obstruction yMin]}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + [$obstruction yMax]}] "[$inst getName] obstruction"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fatal "[$inst getName] stands [$inst getOrient]"
  }
}
set reserved [expr {([llength $tracks] + $reserved_period - 1) / $reserved_period}]
set examples [lrange [lmap {index owner} $blocked { format "%.3f um by %s" [expr {([lindex $tracks $index]) / double($dbu)}] $owner }] 0 4]
report [expr {[dict size $blocked] == 0}] m7-reserved \
  [expr {[dict size $blocked] ? "[dict size $blocked] of $reserved reserved M7 tracks carry metal: [join $examples {; }]" : "$reserved of [llength $tracks] M7 tracks free of signal, supply and macro metal"}]
report [expr {[dict size $above] == 0}] top-layer \
  [expr {[dict size $above] ? "[dict size $above] signal nets or pins above $top_signal_layer: [join [lrange [dict keys $above] 0 4] {, }]" : "$signal_nets routed signal nets, none above $top_signal_layer"}]

# threshold flavours over the logic cells; taps, fill and decap are left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
report [expr {$cells > 0 && $share <= $slvt_limit}] slvt-share [format "%d of %d cells SLVT, %.1f%% (limit %.0f%%)" $slvt $cells $share $slvt_limit]

# outline and utilization: cells, taps and macros over the core
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$width / $height}]
report [expr {abs($aspect - $plan_aspect) <= $aspect_tolerance * $plan_aspect && $width > $height}] outline \
  [format "die %.3f x %.3f um, %.3f:1 with the long edges north and south, planned %.1f:1" $width $height $aspect $plan_aspect]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
report [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
  [format "%.1f%% of the core after routing, held between %.0f%% and %.0f%%" $utilization $utilization_low $utilization_high]

if {$failures} {
  puts "check-layout: $failures failed"
  exit 1
}
puts "check-layout: all passed"
