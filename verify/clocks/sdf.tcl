foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT)

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# the set and clear arcs of the mux enable flops are not timed, but the
# simulation needs their delays
write_sdf -divider . -compute_unused_arcs $::env(SDF_FILE)
