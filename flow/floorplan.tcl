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
set dbu [$block getDbUnitsPerMicron]
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set site [$hold_buffer getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# core from the synthesized area: cells, with every plain flop at the size of
# its scan twin, and about two hold buffers on every macro input, at the planned
# utilization, beside the macros and their halos
set macro_halo 1.08
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set macros {}
set cell_area 0.0
set macro_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    set clock_pins {}
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */[$master getName]]] {
      if {[get_property $lib_pin is_clock]} {
        lappend clock_pins [get_property $lib_pin name]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $clock_pins} {
        incr macro_inputs
      }
    }
  } else {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge size threshold]} {
      set scan [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$threshold]
      set width [expr {[$scan getWidth] / double($dbu)}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set hold_area [expr {2 * $macro_inputs * $hold_buffer_area}]
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $hold_area) / $utilization + $macro_area}]

# a 2:1 die, long side east-west, with the core on whole rows and sites
set margin $::env(CORE_MARGIN)
set core_height [expr {2 * $row_height * ceil(sqrt($core_area / 2.0) / (2 * $row_height))}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {$site_width * round((2 * $die_height - 2 * $margin) / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "outline: cells %.1f um2, %d macro inputs, hold buffers %.1f um2, macros with halo %.1f um2" \
  $cell_area $macro_inputs $hold_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# the outline frozen with the design stands in place of the estimate
if {$::env(DIE) ne ""} {
  lassign $::env(DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  puts [format "outline: frozen die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the estimate's core" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $core_area / ($core_width * $core_height)}]]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros: one per lane slice, west to east, in the middle band; the pin edge
# (west in R0) faces the lane logic of its own slice
set lanes [llength $macros]
set slice_width [expr {$core_width / $lanes}]
# macro origins on the sites and rows and on the 48 nm pitch of the M4 and M5
# tracks: 0.432 um is the least common step of sites and tracks, 2.16 um that of
# rows and tracks
set x_step 0.432
set y_step 2.16
set lane_macros {}
foreach inst $macros {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "macro [$inst getName] has no lane index"
  }
  lappend lane_macros [list $lane $inst]
}
foreach pair [lsort -integer -index 0 $lane_macros] {
  lassign $pair lane inst
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set slice_east [expr {$margin + ($lane + 1) * $slice_width}]
  # off the tracks the pins on the west edge have no access for the router
  set x [expr {$x_step * floor(($slice_east - $macro_halo - $width) / $x_step)}]
  set y [expr {$y_step * round(($margin + ($core_height - $height) / 2.0) / $y_step)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # room for the hold buffers of the macro inputs, west of the pin edge and clear
  # of the endcaps where the rows stop
  set strip 3.0
  set strip_east [expr {$x - $macro_halo - 2 * $site_width}]
  create_blockage -region [list [expr {$strip_east - $strip}] [expr {$y - $macro_halo}] \
    $strip_east [expr {$y + $height + $macro_halo}]] -max_density 50
}
check_macros

# pins, taps and power grid
source flow/pins.tcl

# a tie cell beside each constant pin, such as the write masks
repair_tie_fanout -separation 0.5

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pdn.tcl
check_supplies -floorplanning

report_design_area
write_db $::env(OUTPUT_DIR)/floorplan.odb
