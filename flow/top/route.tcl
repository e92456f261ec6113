source $::env(TOP_FLOW_DIR)/checks.tcl
source flow/scenes.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/groute.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
read_scenes

# the judged global route again, as the router's guides, then the wires
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set file [open $::env(OUTPUT_DIR)/route_timing.txt w]
puts $file "detailed route violations $violations"
close $file

check_macros
check_supplies
write_db $::env(OUTPUT_DIR)/route.odb
