source $::env(TOP_FLOW_DIR)/checks.tcl
source $::env(TOP_FLOW_DIR)/clocks.tcl
source flow/scenes.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/inputs.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_scenes
find_groups

# fill every row, and join the fillers' rails; decap cells would come too close to the finished wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies

# the final database, DEF and netlist, written before extraction
write_db $::env(OUTPUT_DIR)/final.odb
write_def $::env(OUTPUT_DIR)/final.def
write_verilog $::env(OUTPUT_DIR)/final.v

# timing and trees on extracted wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
set report [report_stage final]
set file [open $::env(OUTPUT_DIR)/final_timing.txt w]
puts $file [join $report \n]
close $file
foreach mode $::env(MODES) {
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 2 >> $::env(OUTPUT_DIR)/final_timing.txt
  report_checks -path_delay min -scenes [list ${mode}_slow ${mode}_fast] -group_path_count 2 >> $::env(OUTPUT_DIR)/final_timing.txt
}
report_design_area
