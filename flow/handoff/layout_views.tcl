read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set design $::env(DESIGN_TOP)

# netlist without fillers, taps and antenna cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    dict set physical [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical] $::env(OUTPUT_DIR)/$design.v

# parasitics, one file for each model of the extraction rules
set file [open $::env(EXTRACTION_RULES)]
set models [regexp -all -inline -line {^DensityModel\s+(\d+)} [read $file]]
close $file
if {![llength $models]} {
  error "$::env(EXTRACTION_RULES) holds no model"
}
foreach {line model} $models {
  define_process_corner -ext_model_index $model rc$model
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(OUTPUT_DIR)/${design}_rc$model.spef
}

# the top's outline, ports and reserved stripes, which its abstract is checked
# against, and the abstract with every layer in use blocked but at the pins,
# whose stripes are opened afterwards
if {$::env(RESERVED_LAYER) ne ""} {
  set die [$block getDieArea]
  set reserved [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
  set facts [open $::env(FACTS) w]
  puts $facts "units [$block getDbUnitsPerMicron]"
  puts $facts "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    puts $facts "pin $kind [$bterm getName] [$bterm getIoType]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$obstruction getInstance] eq "NULL"
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      puts $facts "stripe [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $facts

  write_abstract_lef -bloat_occupied_layers $::env(WORK_DIR)/${design}_blocked.lef
}
