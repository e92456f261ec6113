# every mode at the slow corner and at the fast one, with the trees propagated;
# the constraints are read again once the tree stands, so the port budgets count
# from the registers' mean clock arrival. Each scene reads them on its own,
# since the partition's shift window differs by corner.
proc read_scenes {} {
  foreach lib $::env(FAST_LIB_FILES) {
    if {$lib ni $::env(LIB_FILES)} {
      read_liberty $lib
    }
  }
  set ::clock_tree_built 1
  foreach mode $::env(MODES) {
    foreach role {slow fast} corner {SS FF} libs [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
      set scene ${mode}_$role
      set_mode $scene
      define_scene $scene -mode $scene -liberty $libs
      set ::env(MODE) $mode
      set ::env(CORNER) $corner
      read_sdc -mode $scene $::env(SDC_FILE)
    }
  }
}

# setup at the slow corner, hold at both, one line a scene
proc report_scenes {stage} {
  set lines {}
  foreach mode $::env(MODES) {
    set slow ${mode}_slow
    set fast ${mode}_fast
    lappend lines [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_slow_ps %.1f hold_fast_ps %.1f" \
      $stage $mode [worst_slack -max -scene $slow] [total_negative_slack -max -scene $slow] \
      [worst_slack -min -scene $slow] [worst_slack -min -scene $fast]]
  }
  puts [join $lines \n]
  return $lines
}

# latency of each tree's registers, midway between early and late, without the
# clock mux's own enable flops
proc report_trees {stage scenes} {
  set lines {}
  foreach scene $scenes {
    set_scene $scene
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set times {}
      dict for {pin time} [dict get [::clock_arrival::sinks $name] $scene] {
        if {![string match u_link_mux.* [get_full_name $pin]]} {
          lappend times $time
        }
      }
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "%s %s %s registers %d latency_ps %.1f to %.1f mean %.1f skew_ps %.1f" \
        $stage $scene $name [llength $times] $least $most $mean [expr {$most - $least}]]
    }
  }
  puts [join $lines \n]
  return $lines
}
