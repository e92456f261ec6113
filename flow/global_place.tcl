source flow/checks.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

check_macros
check_supplies -floorplanning
check_endpoints

write_db $::env(OUTPUT_DIR)/global.odb
write_def $::env(OUTPUT_DIR)/global.def
