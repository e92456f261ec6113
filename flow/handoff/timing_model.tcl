foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts a port's driving cell into every arc of the view,
# so the view's constraints leave them out
set design $::env(DESIGN_TOP)
set corner $::env(CORNER)
foreach mode $::env(MODES) {
  set file [open $::env(SDC_DIR)/${design}_$mode.sdc]
  set constraints [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
  set view_sdc $::env(WORK_DIR)/${design}_${mode}_$corner.sdc
  set file [open $view_sdc w]
  puts -nonewline $file $constraints
  close $file

  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(CORNER_LIB_FILES)
  read_sdc -mode $mode $view_sdc
}
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# one view a mode, from this corner alone
foreach mode $::env(MODES) {
  write_timing_model -scene $mode -library_name ${design}_${mode}_$corner -cell_name $design \
    $::env(OUTPUT_DIR)/${design}_${mode}_$corner.lib
}
