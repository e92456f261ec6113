source flow/checks.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# the link mux stays at the south centre beside its clock pins, which the
# limiter's pull towards test_mode on the north edge would otherwise undo
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round(6.0 * $dbu)}]
set mux_region [odb::dbRegion_create $block link_mux]
odb::dbBox_create $mux_region [expr {$centre - $half_width}] [$core yMin] [expr {$centre + $half_width}] \
  [expr {[$core yMin] + round(6.0 * $dbu)}]
set mux_group [odb::dbGroup_create $mux_region link_mux_cells]
foreach inst [$block getInsts] {
  if {[string match u_link_mux.* [$inst getName]]} {
    $mux_group addInst $inst
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

check_macros
check_supplies -floorplanning
check_endpoints

write_db $::env(OUTPUT_DIR)/global.odb
write_def $::env(OUTPUT_DIR)/global.def
