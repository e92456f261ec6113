read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT)

set design $::env(DESIGN_TOP)
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "$::env(ABSTRACT) has no macro $design"
}
set tech [ord::get_db_tech]
set reserved [$tech findLayer $::env(RESERVED_LAYER)]

# the layout's facts
set signal_pins {}
set supply_pins {}
set stripes {}
set file [open $::env(FACTS)]
foreach line [split [read $file] \n] {
  switch -- [lindex $line 0] {
    units { set units [lindex $line 1] }
    die { lassign [lrange $line 1 end] die_x0 die_y0 die_x1 die_y1 }
    pin {
      lassign $line - kind name direction
      dict set ${kind}_pins $name $direction
    }
    stripe { lappend stripes [lrange $line 1 end] }
    "" {}
    default { error "$::env(FACTS): unknown line $line" }
  }
}
close $file
if {![info exists units] || ![info exists die_x0] || ![llength $stripes]} {
  error "$::env(FACTS) lacks the units, the die or the stripes"
}

# the abstract's units can differ from the layout's
set scale [expr {double($units) / [$tech getDbUnitsPerMicron]}]
proc scaled {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {round($value * $::scale)}}
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}
}

# area of the union of boxes, by the grid of their edges
proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach box $boxes {
        if {[overlap $cell $box] > 0} {
          incr area [overlap $cell $cell]
          break
        }
      }
    }
  }
  return $area
}

set problems {}
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
set die_area [overlap $die $die]

# outline
set size [list [expr {round([$master getWidth] * $scale)}] [expr {round([$master getHeight] * $scale)}]]
if {$size ne [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]} {
  lappend problems "size $size differs from the die"
}

# pins: every port of the layout with a shape, signal pins anywhere but in a
# stripe, supply pins on the reserved layer only
set signal_count 0
set supply_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  if {![dict exists [set ${kind}_pins] $name]} {
    lappend problems "$kind pin $name is not a port of the layout"
    continue
  }
  incr ${kind}_count
  dict unset ${kind}_pins $name
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$kind eq "supply" && $layer ne $reserved} {
        lappend problems "supply pin $name has a shape on [$layer getName]"
      }
      if {$layer eq $reserved} {
        foreach stripe $stripes {
          if {[overlap [scaled $box] $stripe] > 0} {
            lappend problems "pin $name lies in the stripe $stripe"
          }
        }
      }
    }
  }
  if {!$shapes} {
    lappend problems "pin $name has no shape"
  }
}
dict for {name direction} $signal_pins {
  lappend problems "signal port $name has no pin"
}
dict for {name direction} $supply_pins {
  lappend problems "supply port $name has no pin"
}

# obstructions: each routing layer up to the reserved one closed over the die,
# the reserved layer but for its stripes
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [scaled $box]
}
set stripe_area [union_area $stripes]
set lines {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$reserved getRoutingLevel]} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend clipped [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
  }
  set covered [expr {[llength $clipped] ? [union_area $clipped] : 0}]
  set free [expr {$die_area - $covered}]
  if {$layer eq $reserved} {
    set blocked_stripes 0
    foreach stripe $stripes {
      foreach box $boxes {
        if {[overlap $box $stripe] > 0} {
          incr blocked_stripes
          break
        }
      }
    }
    if {$blocked_stripes} {
      lappend problems "$blocked_stripes of [llength $stripes] stripes of $name are obstructed"
    }
    if {$free != $stripe_area} {
      lappend problems [format "%s is free over %.3f um2, its stripes over %.3f um2" $name \
        [expr {$free / double($units * $units)}] [expr {$stripe_area / double($units * $units)}]]
    }
  } elseif {$free != 0} {
    lappend problems [format "%s is free over %.3f um2" $name [expr {$free / double($units * $units)}]]
  }
  lappend lines [format "obstructions %s %d free_um2 %.3f" $name [llength $boxes] [expr {$free / double($units * $units)}]]
}

set report [open $::env(REPORT) w]
puts $report "pins signal $signal_count supply $supply_count"
puts $report [join $lines \n]
puts $report "stripes [llength $stripes] [format %.3f [expr {$stripe_area / double($units * $units)}]] um2"
foreach problem $problems {
  puts $report "problem $problem"
}
close $report
if {[llength $problems]} {
  error "[llength $problems] problems in $::env(ABSTRACT), such as: [join [lrange $problems 0 2] {; }]"
}
puts "abstract $design: $signal_count signal pins, $supply_count supply pins, [llength $stripes] stripes free"
