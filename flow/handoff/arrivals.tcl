foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# every mode at SS and FF on the extracted wires
foreach mode $::env(MODES) {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# the helper defines its procs each time a mode's constraints source it, so its
# port budget is wrapped anew after each source and every answer is kept
set arrivals {}
set helpers [lmap helper $::env(SDC_HELPERS) {file normalize $helper}]

proc wrap_helper {command code result operation} {
  if {[file normalize [lindex $command end]] ni $::helpers} {
    return
  }
  if {[info commands ::helper_at_mean_arrival] ne ""} {
    rename ::helper_at_mean_arrival ""
  }
  rename ::at_mean_arrival ::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::helper_at_mean_arrival $clock]
    set kept {}
    foreach {option value} $words {
      if {$option eq "-reference_pin"} {
        set value [get_full_name $value]
      }
      lappend kept $option $value
    }
    if {[dict exists $::arrivals $::env(MODE) $clock] && [dict get $::arrivals $::env(MODE) $clock] ne $kept} {
      error "the helper gave $clock two answers in mode $::env(MODE)"
    }
    dict set ::arrivals $::env(MODE) $clock $kept
    return $words
  }
}
trace add execution source leave wrap_helper

set ::clock_tree_built 1
foreach mode $::env(MODES) {
  set_mode $mode
  set ::env(MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)

  set propagated [lmap clock [all_clocks] {$clock is_propagated}]
  if {[llength [lsort -unique $propagated]] > 1} {
    error "mode $mode propagates only some of its clocks"
  }
  if {[lindex $propagated 0]} {
    dict set arrivals $mode propagated 1
  }
  if {![dict exists $arrivals $mode]} {
    error "mode $mode asks the helper for no port budget"
  }
}

set file [open $::env(ARRIVALS) w]
dict for {mode entries} $arrivals {
  puts $file [list $mode $entries]
}
close $file
