set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1/M2 rails, an M5/M6 mesh, and M8/M9 straps that carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# pdngen centres a stripe on its offset from the lower left corner of its grid, and puts
# VSS ahead of VDD in each pair
set m8_offset 4.0
set m8_pitch 21.6
set m8_width 1.6

# the M6 straps sit in pairs under the M8 straps, one centred under each M8 strap of its
# own net, so that the current reaches M6 through the via stack at each crossing rather
# than along the minimum-width M7 straps (27 of the 53 mV of route-4's worst drop)
set m6_width 0.288
set m6_spacing 0.096
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m8_pitch \
  -offset [expr {$m8_offset + $m8_pitch / 2 - $m6_width - $m6_spacing}]

# M7 carries only the via stacks from M6 to M8, as minimum-width straps on tracks whose
# index is 1 modulo 3, so that they stay off the reserved tracks (index 0 modulo 3);
# pitch and spacing are whole multiples of three tracks
set m7_pitch 0.064
set m7_first 0.016
set m7_width 0.032
set m7_track [expr {int(ceil(($core_x0 + 1.0 - $m7_first) / $m7_pitch))}]
while {$m7_track % 3 != 1} {
  incr m7_track
}
set m7_offset [expr {$m7_first + $m7_track * $m7_pitch - $core_x0}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {42 * $m7_pitch - $m7_width}] \
  -pitch [expr {84 * $m7_pitch}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces the M6-M7 and M7-M8 cuts closer than the deck allows, and the M8-M9 ones
# fail the GDS check, so each gets an explicit cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# the M7 straps end at the edge of the last M8 strap, so a full column of 21 cuts leaves its
# end cut 4 nm inside the strap end (V7.M7.EN.1 at the north edge in run route-1); 19 cuts
# leave 82 nm
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078 -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# register file grids
# each 64x64 register file of the header store feeds its M4 bars from M5 straps every
# 1.08 um, and gets minimum-width M7 straps every 24 tracks from the M8 straps down to M6;
# an instance grid's offsets count from the instance's left edge, so the M7 offset is found
# for each instance to keep its straps on tracks whose index is 1 modulo 3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  set inst_x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set track [expr {int(ceil(($inst_x0 + 0.5 - $m7_first) / $m7_pitch))}]
  while {$track % 3 != 1} {
    incr track
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing [expr {12 * $m7_pitch - $m7_width}] \
    -pitch [expr {24 * $m7_pitch}] -offset [expr {$m7_first + $track * $m7_pitch - $inst_x0}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078 -max_rows 19
}

# macro grids
# the macros' supply pins are M4 bars, reached from the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)] -default
add_pdn_connect -grid macros -layers {M4 M5}
