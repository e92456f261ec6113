set_thread_count $::env(THREADS)

# libraries at the slow corner, macros last
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# registers pair by name with the rtl, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronizers and reset synchronizers stay modules, so that their flops can be
# listed for the scan swap
set_keep_hierarchy $::env(KEEP_MODULES)

read_rtl -top $::env(DESIGN_TOP) {*}$::env(DESIGN_FILES)

set ::env(MODE) full
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

set wrappers {}
foreach module $::env(KEEP_MODULES) {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $module*" *] {
    lappend wrappers [get_full_name $cell]
  }
}
set_dont_touch [get_cells $wrappers]
set file [open $::env(OUTPUT_DIR)/wrappers.txt w]
puts $file [join [lsort $wrappers] \n]
close $file

# kit cells of the clock mux and the rate latch
set_dont_touch [get_cells $::env(KEEP_CELLS)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(OUTPUT_DIR)/stages

report_results > $::env(OUTPUT_DIR)/synth_results.txt
report_estimate > $::env(OUTPUT_DIR)/synth_estimate.txt
report_cell_usage -flat > $::env(OUTPUT_DIR)/synth_cells.txt
write_netlist $::env(OUTPUT_DIR)/synth_hier.v
write_netlist -flat -paths $::env(OUTPUT_DIR)/synth.v
