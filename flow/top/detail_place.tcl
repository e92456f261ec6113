source $::env(TOP_FLOW_DIR)/checks.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/global.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

check_macros
check_supplies
check_endpoints

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(OUTPUT_DIR)/placed.odb
write_def $::env(OUTPUT_DIR)/placed.def
write_verilog $::env(OUTPUT_DIR)/placed.v
