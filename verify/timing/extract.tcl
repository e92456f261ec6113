read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the kit's rules hold a single model, so every corner is extracted from model 0
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF)
