# lane buses are spread over their own slice, south for the phy and north for the
# core side; clocks and resets of the link mux sit at the south centre, core_clk
# at the north centre with the shared core ports beside it
set south_lane_buses {phy_rx_data phy_rx_valid}
set north_lane_buses {lane_data lane_valid sts_locked sts_failed sts_fifo_err sts_crc_count sts_loss_count}
set south_centre {rst_lnk_n lnk_full_clk scan_clk lnk_red_clk rst_por_n}
set north_centre core_clk

set pin_layer [$tech findLayer M5]
set track_grid [$block findTrackGrid $pin_layer]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set pin_pitch [expr {4 * $track_step / double($dbu)}]
set centre [expr {$die_width / 2.0}]

# bits of each bus, in index order
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus index]} {
    set bus $name
    set index 0
  }
  dict lappend buses $bus [list $index $name]
}
dict for {bus bits} $buses {
  dict set buses $bus [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# groups of pins: edge, west and east bound, names in order
set groups {}
set south_window [expr {([llength $south_centre] + 2) * $pin_pitch / 2.0}]
set north_shared {}
dict for {bus names} $buses {
  if {$bus ni [concat $south_lane_buses $north_lane_buses $south_centre $north_centre]} {
    lappend north_shared {*}$names
  }
}
# each half holds up to half the pins, rounded up
set north_window [expr {(2 * (([llength $north_shared] + 1) / 2) + 4) * $pin_pitch / 2.0}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {edge lane_buses window} [list south $south_lane_buses $south_window north $north_lane_buses $north_window] {
    set names {}
    foreach bus $lane_buses {
      set bits [dict get $buses $bus]
      set per_lane [expr {[llength $bits] / $lanes}]
      lappend names {*}[lrange $bits [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    }
    set west [expr {$margin + $lane * $slice_width}]
    set east [expr {$west + $slice_width}]
    if {$west < $centre && $east > $centre - $window} {
      set east [expr {$centre - $window}]
    }
    if {$east > $centre && $west < $centre + $window} {
      set west [expr {$centre + $window}]
    }
    lappend groups [list $edge $west $east $names]
  }
}
set half [expr {[llength $north_shared] / 2}]
lappend groups [list north [expr {$centre - $north_window}] [expr {$centre - 2 * $pin_pitch}] [lrange $north_shared 0 [expr {$half - 1}]]]
lappend groups [list north [expr {$centre + 2 * $pin_pitch}] [expr {$centre + $north_window}] [lrange $north_shared $half end]]
lappend groups [list south [expr {$centre - $south_window}] [expr {$centre + $south_window}] $south_centre]
lappend groups [list north $centre $centre $north_centre]

# each group spread evenly over its span, on the tracks of the pin layer
foreach group $groups {
  lassign $group edge west east names
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set count [llength $names]
  set step [expr {($east - $west) / max($count, 1)}]
  if {$count > 1 && $step < $pin_pitch - 1e-6} {
    error "pins of [lindex $names 0] need [expr {$count * $pin_pitch}] um, the span is [expr {$east - $west}] um"
  }
  for {set k 0} {$k < $count} {incr k} {
    set x [expr {$count == 1 ? $west : $west + ($k + 0.5) * $step}]
    set track [expr {round(($x * $dbu - $track_origin) / double($track_step))}]
    set x [expr {($track_origin + $track * $track_step) / double($dbu)}]
    place_pin -pin_name [lindex $names $k] -layer M5 -location [list $x $y] -force_to_die_boundary
  }
}
