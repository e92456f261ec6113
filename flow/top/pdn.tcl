# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the top's supply pins on M7
# M6 to M7 vias take a cut pitch of 78 nm, because the default array breaks the V6 spacing rule
set m7_pitch $::env(TOP_M7_PITCH)
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_ring -grid top -layers {M6 M7} -widths 0.544 -spacings 0.4 -core_offsets 0.4
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -extend_to_core_ring
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_core_ring
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset [expr {$m7_pitch / 2}] \
  -extend_to_core_ring
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions: the top's M7 straps land on their M6 straps
define_pdn_grid -name partitions -macro -cells $::env(TOP_PARTITION) -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: M5 straps over their M4 supply pins
define_pdn_grid -name memories -macro -cells [list $::env(TOP_RELEASE_RAM) $::env(TOP_TABLE_RAM)] \
  -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078

pdngen

# M7 reservation for chip routes
# vertical blockages stand in the middle of the gaps between the top's M7 strap pairs, over the partitions
# too, and together close a third of the die's M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set track_pitch [expr {[$m7 getPitch] / double($microns)}]
set die [$block getDieArea]
set die_bottom [$die yMin]
set die_top [$die yMax]

set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $m7 || [$wire isVia]} continue
      if {[$wire getDY] > [$wire getDX]} {
        lappend straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 [lsort -unique $straps]]

# only the wide gaps between strap pairs take a stripe
set gaps {}
set core [$block getCoreArea]
set previous [$core xMin]
set least_gap [expr {round($::env(TOP_M7_PITCH) / 2 * $microns)}]
foreach strap $straps {
  lassign $strap left right
  if {$left - $previous > $least_gap} {
    lappend gaps [list $previous $left]
  }
  set previous [expr {max($previous, $right)}]
}
set tracks [[$block findTrackGrid $m7] getGridX]
set half_pitch [expr {round($track_pitch * $microns / 2)}]
set tracks_each [expr {int(ceil([llength $tracks] / 3.0 / [llength $gaps]))}]
set reserved 0
foreach gap $gaps {
  lassign $gap left right
  set first [expr {$tracks_each / -2}]
  foreach x $tracks {
    if {$x > ($left + $right) / 2} break
    incr first
  }
  set low [expr {[lindex $tracks $first] - $half_pitch}]
  set high [expr {[lindex $tracks [expr {$first + $tracks_each - 1}]] + $half_pitch}]
  odb::dbObstruction_create $block $m7 $low $die_bottom $high $die_top
  incr reserved $tracks_each
}
puts [format "M7 reservation: %d stripes of %d tracks, %d of %d tracks (%.1f%%)" [llength $gaps] $tracks_each \
  $reserved [llength $tracks] [expr {100.0 * $reserved / [llength $tracks]}]]
