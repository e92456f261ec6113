source flow/checks.tcl
source flow/scenes.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
read_scenes

# signals on M2 to M6 above the cells' own M1; upper clock nets on M4 to M6, as
# the tree's wire estimate assumed
set_routing_layers -signal M2-M6 -clock M4-M6

# global route, judged for overflow and timing before the wires are drawn
global_route -congestion_report_file $::env(OUTPUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
set report [report_scenes global]
lappend report {*}[report_trees global [lmap mode $::env(MODES) {set scene ${mode}_slow}]]

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
lappend report {*}[report_scenes global_repaired]

# detailed route
detailed_route -output_drc $::env(OUTPUT_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
lappend report "detailed route violations $violations"

set file [open $::env(OUTPUT_DIR)/route_timing.txt w]
puts $file [join $report \n]
close $file

check_macros
check_supplies
write_db $::env(OUTPUT_DIR)/route.odb
