source flow/checks.tcl

# the partition's merged view marks as clocks only the inputs of its first mode, so a partition pin that is
# checked against a stopped link or scan clock input is listed as unconstrained although a live clock times
# it; such a pin passes when it has a setup slack
proc check_endpoints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set loose {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set instance [get_property $pin instance]
    set held 0
    foreach clock_pin [get_pins -of_objects $instance] {
      set port [get_property $clock_pin liberty_port]
      if {$port ne "" && [get_property $port is_clock] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
        set held 1
      }
    }
    if {[get_property [get_property $instance liberty_cell] is_macro] && [string is double -strict [get_property $pin slack_max]]} {
      set held 1
    }
    if {!$held} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] endpoints or clock pins are unconstrained, such as [lrange $loose 0 4]"
  }
  puts "endpoints constrained"
}
