foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

foreach mode $::env(MODES) {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
}
set problems {}
set report [open $::env(REPORT) w]

# the parasitics: every driver with a load annotated
read_spef $::env(SPEF)
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend problems "unannotated driver $name is not in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
  }
}
if {$unannotated} {
  lappend problems "$unannotated drivers with loads have no parasitics"
}
puts $report "spef [file tail $::env(SPEF)] unannotated_with_loads $unannotated"

# each mode's constraints at this corner, alone in the file; a name that
# matches nothing leaves a warning in the log, which the caller reads
if {[llength $::env(MODES)] != [llength $::env(SDC_FILES)]} {
  error "[llength $::env(SDC_FILES)] constraint files for [llength $::env(MODES)] modes"
}
foreach mode $::env(MODES) sdc $::env(SDC_FILES) {
  set_mode $mode
  read_sdc -mode $mode $sdc
}
foreach mode $::env(MODES) {
  set_mode $mode
  puts $report [format "sdc %s setup_ps %.1f hold_ps %.1f clocks %d" $mode [worst_slack -max -scene $mode] \
    [worst_slack -min -scene $mode] [llength [all_clocks]]]

  # the paths from the PHY pins, against which the top's models are judged
  if {$::env(PHY_PORTS) ne ""} {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -from [get_ports $::env(PHY_PORTS)] -path_delay $side -scene $mode \
        -group_path_count 1 -sort_by_slack]
      lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    puts $report "phy $mode setup_ps [lindex $slacks 0] hold_ps [lindex $slacks 1]"
  }
}

foreach problem $problems {
  puts $report "problem $problem"
}
close $report
if {[llength $problems]} {
  error "[llength $problems] problems with $::env(NETLIST), such as: [join [lrange $problems 0 2] {; }]"
}
