set vertical_layer $::env(TOP_PIN_LAYER_V)
set horizontal_layer $::env(TOP_PIN_LAYER_H)
set centre [expr {$die_width / 2.0}]

proc on_track {layer_name position direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  lassign [expr {$direction eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
  set track [expr {round(($position * $::microns - $origin) / double($step))}]
  expr {($origin + $track * $step) / double($::microns)}
}

proc spread_pins {names edge from to} {
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    if {$edge eq "north"} {
      set x [on_track $::vertical_layer $position x]
      place_pin -pin_name $name -layer $::vertical_layer -location [list $x $::die_height] -force_to_die_boundary
    } else {
      set y [on_track $::horizontal_layer $position y]
      place_pin -pin_name $name -layer $::horizontal_layer -location [list 0 $y] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# phy and link pins straight under the partition pins that they feed
set under_partitions 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {[[[$iterm getInst] getMaster] getName] ne $::env(TOP_PARTITION)} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  place_pin -pin_name [$bterm getName] -layer $vertical_layer -location [list $x 0] -force_to_die_boundary
  incr under_partitions
}
puts "pins under the partitions: $under_partitions"

# output stream on the north edge, each quarter of the word over its pair of banks; core_clk in the middle
# with the slot tag and valid east of it
set word_width [llength [port_bits out_data*]]
set quarter_bits [expr {$word_width / 4}]
set tag_window 12.0
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set names [lrange [port_bits out_data*] [expr {$quarter * $quarter_bits}] [expr {($quarter + 1) * $quarter_bits - 1}]]
  set west [expr {max($core_left + $quarter * $quarter_width, $quarter == 2 ? $centre + $tag_window : 0)}]
  set east [expr {min($core_left + ($quarter + 1) * $quarter_width, $quarter == 1 ? $centre - 2.0 : $die_width)}]
  spread_pins $names north [expr {$west + 2.0}] [expr {$east - 2.0}]
}
place_pin -pin_name core_clk -layer $vertical_layer -location [list [on_track $vertical_layer $centre x] $die_height] \
  -force_to_die_boundary
spread_pins [concat out_valid [port_bits out_slot*]] north [expr {$centre + 1.0}] [expr {$centre + $tag_window}]

# register port, core reset, schedule and test pins on the west edge, above the partitions
set west_names {}
foreach pattern $::env(TOP_WEST_PINS) {
  lappend west_names {*}[port_bits $pattern]
}
spread_pins $west_names west [expr {$partition_top + 2.0}] [expr {$core_top - 2.0}]
