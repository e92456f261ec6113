if {[string match *.def $::env(LAYOUT)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(LAYOUT)
} else {
  read_db $::env(LAYOUT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set report [open $::env(REPORT) w]

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc on_track {layer centre_x centre_y} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set patterns [$grid getNumGridPatternsY]
    set getter getGridPatternY
    set position $centre_y
  } else {
    set patterns [$grid getNumGridPatternsX]
    set getter getGridPatternX
    set position $centre_x
  }
  for {set k 0} {$k < $patterns} {incr k} {
    lassign [$grid $getter $k] origin count step
    set offset [expr {$position - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $count} {
      return 1
    }
  }
  return 0
}

# outline
puts $report "units [$block getDbUnitsPerMicron] [$tech getManufacturingGrid]"
puts $report "die [corners [$block getDieArea]]"
puts $report "core [corners [$block getCoreArea]]"

# cells by class and threshold
array set counts {}
array set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set threshold -
  regexp {_([A-Z]+)$} [$master getName] -> threshold
  set key "[$master getType] $threshold"
  if {![info exists counts($key)]} {
    set counts($key) 0
    set areas($key) 0.0
  }
  incr counts($key)
  set areas($key) [expr {$areas($key) + [$master getWidth] * double([$master getHeight])}]
}
set microns [$block getDbUnitsPerMicron]
foreach key [lsort [array names counts]] {
  puts $report [format "cells %s %d %.4f" $key $counts($key) [expr {$areas($key) / $microns / $microns}]]
}

# macros and partitions, with their signal pins grouped by bus
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  puts $report "macro $name [$master getName] [$inst getOrient] [$inst getPlacementStatus] [corners [$inst getBBox]] [$inst getOrigin]"
  set buses {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpins [$mterm getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set bus [regsub {\[\d+\]$} [$mterm getName] {}]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [list [$layer getName] 0 0 0 0]
    }
    lassign [dict get $buses $bus] layer_name count sum_x sum_y off
    dict set buses $bus [list $layer_name [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
      [expr {$off + ![on_track $layer $x $y]}]]
  }
  dict for {bus entry} $buses {
    lassign $entry layer_name count sum_x sum_y off
    puts $report [format "macro_bus %s %s %s %d %.1f %.1f %d" $name $bus $layer_name $count \
      [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}] $off]
  }
}

# ports, and the partition pins that each one feeds through port and hold buffers; the hold ECO can
# leave more than eight in a row ahead of a PHY pin (layout 15)
proc fed_pins {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend found "[$inst getName]:[expr {([$box xMin] + [$box xMax]) / 2}]"
      continue
    }
    if {$depth == 0 || ![$iterm isInputSignal]} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
      incr inputs [$other isInputSignal]
      if {[$other isOutputSignal]} {
        lappend outputs $other
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[fed_pins [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || ![llength [[lindex $bpins 0] getBoxes]]} {
    puts $report "pin [$bterm getName] - - - - -"
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set net [$bterm getNet]
  set feeds [expr {$net eq "NULL" ? {} : [fed_pins $net 32]}]
  puts $report "pin [$bterm getName] [[$shape getTechLayer] getName] [corners $shape] [join $feeds]"
}

# the reserved layer: tracks, routing blockages and every shape on it
set grid [$block findTrackGrid $reserved_layer]
if {$grid ne "NULL"} {
  for {set k 0} {$k < [$grid getNumGridPatternsX]} {incr k} {
    puts $report "tracks [$reserved_layer getName] [$reserved_layer getDirection] x [$grid getGridPatternX $k]"
  }
  for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} {
    puts $report "tracks [$reserved_layer getName] [$reserved_layer getDirection] y [$grid getGridPatternY $k]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set owner [$obstruction getInstance]
  set owner [expr {$owner eq "NULL" ? "-" : [$owner getName]}]
  puts $report "obstruction [$layer getName] $owner [corners $box]"
}

proc via_shapes {kind net via x y} {
  if {[$via getTopLayer] ne $::reserved_layer && [$via getBottomLayer] ne $::reserved_layer} {
    return
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::reserved_layer} {
      puts $::report "shape $kind $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
    }
  }
}

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        via_shapes power $name $via {*}[$wire getViaXY]
      } elseif {[$wire getTechLayer] eq $reserved_layer} {
        puts $report "shape power $name [corners $wire]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "power" : "signal"}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      via_shapes $kind $name $via {*}[$shape getViaXY]
    } elseif {[$shape getTechLayer] eq $reserved_layer} {
      puts $report "shape $kind $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
  }
}

puts $report "end"
close $report
