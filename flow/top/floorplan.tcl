source flow/checks.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [$tech getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr {[$site getWidth] / double($microns)}]
set row_height [expr {[$site getHeight] / double($microns)}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [expr {[$master getWidth] / double($::microns)}] [expr {[$master getHeight] / double($::microns)}]
}

# a memory's pins lie on the horizontal tracks of their layer, or the router finds no access to them; rows
# and tracks meet every 2.16 um, and a macro flipped about x needs another half track
proc align_pins {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set shift [expr {$origin + round(double($centre - $origin) / $step) * $step - $centre}]
    lassign [$inst getOrigin] x y
    $inst setOrigin $x [expr {$y + $shift}]
    return
  }
}

# outline
set partitions [instances_of $::env(TOP_PARTITION)]
lassign [size_of $::env(TOP_PARTITION)] partition_width partition_height
set edge $::env(TOP_EDGE_MARGIN)
set halo $::env(MACRO_HALO)
set channel $::env(TOP_CHANNEL)
set ring_margin $::env(TOP_RING_MARGIN)
set count [llength $partitions]
set die_width [snap [expr {2 * $edge + $count * $partition_width + ($count - 1) * $channel}] $site_width]
set die_height [snap $::env(TOP_HEIGHT) $row_height]
set core [list $ring_margin $ring_margin [expr {$die_width - $ring_margin}] [expr {$die_height - $ring_margin}]]
initialize_floorplan -site [$site getName] -die_area [list 0 0 $die_width $die_height] -core_area $core
source $::env(MAKE_TRACKS)
lassign $core core_left core_bottom core_right core_top

# partitions in a row on the south edge, lane pins over their quads
# a partition moves in steps of 0.432 um, whole sites and whole M5 tracks, so the phy pins below stay on track
set quad_step 0.432
set phy_margin $::env(TOP_PHY_MARGIN)
set partition_y [expr {$core_bottom + [snap [expr {$phy_margin - $core_bottom}] $row_height]}]
foreach inst $partitions {
  regexp {(\d+)} [$inst getName] -> index
  set x [snap [expr {$edge + $index * ($partition_width + $channel)}] $quad_step]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set partition_top [expr {$partition_y + $partition_height}]

# release buffer: a pair of banks under each quarter of the output word
# each pair faces its pins inwards, rd_out at the top towards the output registers and wd_in below towards
# the gearbox, so bank 0 stands turned by 180 degrees on the west and bank 1 mirrored about x on the east
lassign [size_of $::env(TOP_RELEASE_RAM)] ram_width ram_height
set pair_gap $::env(TOP_RAM_PAIR_GAP)
set ram_y [snap [expr {$core_top - $::env(TOP_OUT_BAND) - $ram_height}] $row_height]
set quarter_width [expr {($core_right - $core_left) / 4.0}]
set pairs {}
foreach inst [instances_of $::env(TOP_RELEASE_RAM)] {
  lassign [regexp -all -inline {\d+} [$inst getName]] bank quarter
  set centre [expr {$core_left + ($quarter + 0.5) * $quarter_width}]
  if {$bank == 0} {
    set x [expr {$centre - $pair_gap / 2.0 - $ram_width}]
    set orientation R180
  } else {
    set x [expr {$centre + $pair_gap / 2.0}]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x $quad_step] $ram_y] -orientation $orientation -exact
  $inst setPlacementStatus PLACED
  align_pins $inst
  $inst setPlacementStatus FIRM
  dict lappend pairs $quarter $inst
}

# the gap of each pair keeps half its rows for the hold buffers of both banks, clear of the endcaps
set clearance [expr {($halo + 4 * $site_width) * $microns}]
dict for {quarter pair} $pairs {
  lassign $pair first second
  set west [expr {min([[$first getBBox] xMax], [[$second getBBox] xMax]) + $clearance}]
  set east [expr {max([[$first getBBox] xMin], [[$second getBBox] xMin]) - $clearance}]
  create_blockage -region [list [expr {$west / $microns}] $ram_y [expr {$east / $microns}] [expr {$ram_y + $ram_height}]] \
    -max_density 50
}

# tables at the west end, pins facing east towards the sequencer, with room for hold buffers
lassign [size_of $::env(TOP_TABLE_RAM)] table_width table_height
set table_x [snap [expr {$core_left + $::env(TOP_WEST_BAND)}] $quad_step]
set table_y $ram_y
foreach inst [instances_of $::env(TOP_TABLE_RAM)] {
  place_macro -macro_name [$inst getName] -location [list $table_x $table_y] -orientation MY -exact
  $inst setPlacementStatus PLACED
  align_pins $inst
  $inst setPlacementStatus FIRM
  set strip_west [expr {$table_x + $table_width + $halo + 4 * $site_width}]
  create_blockage -region [list $strip_west $table_y [expr {$strip_west + 3.0}] [expr {$table_y + $table_height}]] \
    -max_density 50
  set table_y [snap [expr {$table_y + $table_height + $::env(TOP_TABLE_GAP)}] $row_height]
}

check_macros

# pins, taps and power grid
source $::env(TOP_FLOW_DIR)/pins.tcl

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

source $::env(TOP_FLOW_DIR)/pdn.tcl
check_supplies -floorplanning

report_design_area
write_db $::env(OUTPUT_DIR)/floorplan.odb
