read_db $::env(OUTPUT_DIR)/placed.odb

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc microns {value} {
  format %.3f [expr {$value / double($::microns)}]
}

proc instances_of {master_name} {
  lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [lmap inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {set inst} else continue
  }]
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# outline and use of the core
puts "outline_um [microns [$die dx]] x [microns [$die dy]]"
set area [dict create CORE 0 CORE_WELLTAP 0 BLOCK 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[dict exists $area $type]} {
    dict set area $type [expr {[dict get $area $type] + [$master getWidth] * double([$master getHeight])}]
  }
  if {$type eq "CORE"} {
    incr cells
  }
}
set core [$block getCoreArea]
set used [expr {[dict get $area CORE] + [dict get $area CORE_WELLTAP] + [dict get $area BLOCK]}]
puts "placed_cells $cells"
puts "cell_area_um2 [format %.1f [expr {[dict get $area CORE] / $microns / $microns}]]"
puts "macro_area_um2 [format %.1f [expr {[dict get $area BLOCK] / $microns / $microns}]]"
puts "utilization_pct [format %.1f [expr {100.0 * $used / [$core area]}]]"

# partitions in a row, channels and edge margins
set partitions [instances_of $::env(TOP_PARTITION)]
set previous [$die xMin]
set gaps {}
foreach inst $partitions {
  set box [$inst getBBox]
  lappend gaps [expr {[$box xMin] - $previous}]
  set previous [$box xMax]
}
lappend gaps [expr {[$die xMax] - $previous}]
puts "edge_margins_um [microns [lindex $gaps 0]] [microns [lindex $gaps end]]"
puts "channels_um [lmap gap [lrange $gaps 1 end-1] {microns $gap}]"
foreach gap [lrange $gaps 1 end-1] {
  if {$gap > $::env(TOP_MAX_CHANNEL) * $microns} {
    fail "channel of [microns $gap] um, over $::env(TOP_MAX_CHANNEL) um"
  }
}

# macro pin edges face the logic: each release pair faces its gap, the tables face east
foreach master [list $::env(TOP_RELEASE_RAM) $::env(TOP_TABLE_RAM)] {
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set pin_edge [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    if {$master eq $::env(TOP_TABLE_RAM)} {
      set wanted east
    } else {
      set wanted [expr {[lsearch [instances_of $master] $inst] % 2 ? "west" : "east"}]
    }
    puts "macro [$inst getName] [$inst getOrient] pins $pin_edge"
    if {$pin_edge ne $wanted} {
      fail "[$inst getName] has its pins on the $pin_edge edge"
    }
  }
}

# a third of the M7 tracks closed by routing blockages
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set closed 0
foreach x $tracks {
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box xMin] < $x && $x < [$box xMax] && [$box dy] == [$die dy]} {
      incr closed
      break
    }
  }
}
set share [expr {double($closed) / [llength $tracks]}]
puts "m7_reserved_tracks $closed of [llength $tracks] ([format %.1f [expr {100 * $share}]]%)"
if {$share < 1.0 / 3} {
  fail "only [format %.1f [expr {100 * $share}]]% of the M7 tracks are reserved"
}

# pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}
set sides [dict create south {phy* lnk_* rst_lnk_n_*} north {out_* core_clk} west $::env(TOP_WEST_PINS)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [side_of $bterm]
  dict for {wanted patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $side ne $wanted} {
        fail "pin $name on the $side edge, not $wanted"
      }
    }
  }
}

# scan chains from scan_in to scan_out, through the SI pins and any buffers
foreach chain $::env(TOP_CHAIN_PORTS) {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[$inst findITerm QN] getNet]
        incr length
        break
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  set ends [lmap bterm [$net getBTerms] {$bterm getName}]
  puts "scan_chain $chain flops $length ends [join $ends]"
  if {"scan_out\[$chain\]" ni $ends} {
    fail "scan chain $chain does not reach scan_out\[$chain\]"
  }
}

if {[llength $failures]} {
  error "[llength $failures] floorplan checks failed"
}
puts "floorplan checks passed"
