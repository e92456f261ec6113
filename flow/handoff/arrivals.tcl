foreach lib [lsort -unique [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(LAYOUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# every mode at SS and FF on the extracted wires, each scene with constraints
# of its own, as the partition's shift window differs by corner
set scenes {}
foreach mode $::env(MODES) {
  foreach role {slow fast} corner {SS FF} libs [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    set_mode ${mode}_$role
    define_scene ${mode}_$role -mode ${mode}_$role -liberty $libs
    lappend scenes ${mode}_$role $mode $corner
  }
}
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# the helper defines its procs each time the constraints source it, so its port
# budget is wrapped anew after each source and every answer of the scene is kept
set answers {}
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
    if {[dict exists $::answers $clock] && [dict get $::answers $clock] ne $kept} {
      error "the helper gave $clock two answers in mode $::env(MODE) at $::env(CORNER)"
    }
    dict set ::answers $clock $kept
    return $words
  }
}
trace add execution source leave wrap_helper

# the fast scene of a mode is read after the slow one, so the helper ranks its
# registers at both corners and its answers stand for the mode
set ::clock_tree_built 1
set arrivals {}
foreach {scene mode corner} $scenes {
  set_mode $scene
  set ::env(MODE) $mode
  set ::env(CORNER) $corner
  set answers {}
  read_sdc -mode $scene $::env(SDC_FILE)

  set propagated [lmap clock [all_clocks] {$clock is_propagated}]
  if {[llength [lsort -unique $propagated]] > 1} {
    error "mode $mode at $corner propagates only some of its clocks"
  }
  if {![dict size $answers]} {
    error "mode $mode at $corner asks the helper for no port budget"
  }
  dict set arrivals $mode $answers
  if {[lindex $propagated 0]} {
    dict set arrivals $mode propagated 1
  }
}

set file [open $::env(ARRIVALS) w]
dict for {mode entries} $arrivals {
  puts $file [list $mode $entries]
}
close $file
