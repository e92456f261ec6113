proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed: [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid at $x $y"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {![llength $placed]} {
    error "no macro found"
  }
  puts "macros legal: [llength $placed]"
}

proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies connected"
}

# an endpoint whose clock is held by case analysis belongs to a stopped mux input
proc check_endpoints {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
  set loose {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set held 0
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
      set port [get_property $clock_pin liberty_port]
      if {$port ne "" && [get_property $port is_clock] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
        set held 1
      }
    }
    if {!$held && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend loose $name
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] endpoints or clock pins are unconstrained, such as [lrange $loose 0 4]"
  }
  puts "endpoints constrained"
}
