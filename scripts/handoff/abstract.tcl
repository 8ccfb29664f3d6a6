read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lef $::env(HANDOFF_LEF)

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# pins and supply pins from the writer; its obstructions are replaced below
write_abstract_lef -bloat_occupied_layers $lef.raw

# supply metal on M8 and M9 must lie inside the supply pins, so that the abstract needs
# no obstruction there
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set term [$block findBTerm [$net getName]]
  set pin_boxes {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      lappend pin_boxes {*}[$pin getBoxes]
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
        continue
      }
      set covered 0
      foreach pin_box $pin_boxes {
        if {[$pin_box getTechLayer] eq [$box getTechLayer] && [$pin_box xMin] <= [$box xMin] && [$pin_box yMin] <= [$box yMin]
            && [$pin_box xMax] >= [$box xMax] && [$pin_box yMax] >= [$box yMax]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "abstract: [$net getName] has metal on [[$box getTechLayer] getName] outside its pins at ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
}

# reserved M7 tracks: every period-th track of the grid from the first, each carrying the
# routing obstruction that the floorplan put on it
set m7 [$tech findLayer M7]
set period $::env(M7_RESERVED_PERIOD)
set tracks [[$block findTrackGrid $m7] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index $period} {
  lappend reserved [lindex $tracks $index]
}
set marked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend marked [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[lsort -integer $marked] ne $reserved} {
  error "abstract: [llength $marked] M7 track obstructions in the database against [llength $reserved] reserved tracks of the grid"
}

# obstructions
# M1 to M6 are taken whole; on M7 each reserved track keeps one minimum spacing clear on
# both sides, and the obstruction is given the minimum width's spacing rule, because the
# wide-metal spacing of a 96 nm strip would reach into the free track
set lines [list "  OBS"]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  lappend lines "    LAYER $layer_name ;" \
    "      RECT 0 0 [microns [$die xMax]] [microns [$die yMax]] ;"
}
lappend lines "    LAYER M7 DESIGNRULEWIDTH [microns [$m7 getWidth]] ;"
set clearance [expr {$pitch - $half_width}]
set start [$die xMin]
foreach x $reserved {
  if {$x - $clearance > $start} {
    lappend lines "      RECT [microns $start] 0 [microns [expr {$x - $clearance}]] [microns [$die yMax]] ;"
  }
  set start [expr {$x + $clearance}]
}
if {$start < [$die xMax]} {
  lappend lines "      RECT [microns $start] 0 [microns [$die xMax]] [microns [$die yMax]] ;"
}
lappend lines "  END"

# splice into the writer's file in place of its own obstructions
set input [open $lef.raw]
set text [read $input]
close $input
set first [string first "\n  OBS\n" $text]
set last [string first "\nEND $::env(HANDOFF_CELL)\n" $text]
if {$first < 0 || $last < $first} {
  error "abstract: no obstruction section in $lef.raw"
}
set output [open $lef w]
puts -nonewline $output "[string range $text 0 $first][join $lines "\n"][string range $text $last end]"
close $output
file delete $lef.raw
puts "abstract: $lef, [llength [$block getBTerms]] pins, [llength $reserved] of [llength $tracks] M7 tracks left free"
