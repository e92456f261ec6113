read_liberty $::env(MODEL)
set design $::env(DESIGN_TOP)
set problems {}
set report [open $::env(REPORT) w]

# the model's cell, with a pin for every port of the layout
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "$::env(MODEL) holds [llength $cells] cells named $design"
}
set expected {}
set file [open $::env(PORTS)]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "pin" && [lindex $line 1] eq "signal"} {
    dict set expected [lindex $line 2] [string tolower [lindex $line 3]]
  }
}
close $file
set count 0
foreach pin [get_lib_pins */$design/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {![dict exists $expected $name]} {
    lappend problems "pin $name is not a port of the layout"
  } elseif {[dict get $expected $name] ne $direction} {
    lappend problems "pin $name is $direction, the port [dict get $expected $name]"
  }
  dict unset expected $name
  incr count
}
dict for {name direction} $expected {
  lappend problems "port $name has no pin"
}
puts $report "pins $count"

# the PHY quads drive the model in a mode that runs their clocks; every PHY
# input of the model must then be timed, with no negative slack
if {$::env(WRAPPER) ne ""} {
  read_liberty $::env(PHY_LIB)
  read_verilog $::env(WRAPPER)
  link_design [file rootname [file tail $::env(WRAPPER)]]
  set mode [file rootname [file tail $::env(WRAPPER_SDC)]]
  read_sdc $::env(WRAPPER_SDC)

  # the model's pins that a PHY drives with data, which has arcs from the PHY's clocks
  set inputs {}
  foreach driver [get_pins -of_objects [get_cells u_phy*] -filter "direction == output"] {
    if {![llength [get_timing_edges -to $driver]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      lappend inputs $pin
    }
  }

  set untimed {}
  set setups {}
  set holds {}
  foreach pin $inputs {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20
        || abs($hold) > 1e20} {
      lappend untimed [get_full_name $pin]
    } else {
      lappend setups $setup
      lappend holds $hold
    }
  }
  if {![llength $setups]} {
    lappend problems "mode $mode: no PHY input of the model is timed"
  } else {
    set worst_setup [tcl::mathfunc::min {*}$setups]
    set worst_hold [tcl::mathfunc::min {*}$holds]
    if {$worst_setup < 0 || $worst_hold < 0} {
      lappend problems [format "mode %s: PHY inputs miss, setup %.1f ps, hold %.1f ps" $mode $worst_setup $worst_hold]
    }
    puts $report [format "phy %s inputs %d setup_ps %.1f hold_ps %.1f" $mode [llength $setups] $worst_setup $worst_hold]
  }
  if {[llength $untimed]} {
    lappend problems "mode $mode: [llength $untimed] PHY inputs untimed, such as [lrange $untimed 0 2]"
  }
}

foreach problem $problems {
  puts $report "problem $problem"
}
close $report
if {[llength $problems]} {
  error "[llength $problems] problems in $::env(MODEL), such as: [join [lrange $problems 0 2] {; }]"
}
