foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts a port's driving cell into every arc of the view,
# so the view's constraints leave them out; so too the source latency of the
# shift window, which the parent's own tree gives
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^\s*set_clock_latency -source .*$} $constraints {} constraints
set view_sdc $::env(OUTPUT_DIR)/abstract_$::env(CORNER).sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file

# one corner in this session, each mode a scene of its own
set ::clock_tree_built 1
foreach mode $::env(MODES) {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(CORNER_LIB_FILES)
  set ::env(MODE) $mode
  read_sdc -mode $mode $view_sdc
}
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

foreach mode $::env(MODES) {
  write_timing_model -scene $mode -library_name $::env(DESIGN_TOP)_${mode}_$::env(CORNER) \
    -cell_name $::env(DESIGN_TOP) $::env(OUTPUT_DIR)/$::env(DESIGN_TOP)_${mode}_$::env(CORNER).lib
}

# the outline for the parent, every routing layer blocked but at the pins
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DIR)/$::env(DESIGN_TOP).lef
}
