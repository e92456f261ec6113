proc microns_of {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc centre_of {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [microns_of [expr {$x / [llength $pins]}]] [microns_of [expr {$y / [llength $pins]}]]
}

proc clock_pin_of {instance} {
  foreach pin [get_pins -of_objects $instance] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      return $pin
    }
  }
  error "[get_full_name $instance] has no clock pin"
}

# latency of a clock at one pin in one scene (none: the session's only one), midway between early and late
proc pin_latency {pin clock scene} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text {report_arrival {*}$options -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

proc spread {times} {
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list $least $most $mean
}

# latency at a group's pins, register clock pins or macro pins; a large group is sampled while it is tuned
proc group_latency {group clock scene {sample 0}} {
  set pins [dict get $::groups $group members]
  if {$sample && [llength $pins] > $sample} {
    set step [expr {[llength $pins] / $sample}]
    set picked {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      lappend picked [lindex $pins $index]
    }
    set pins $picked
  }
  spread [lmap pin $pins {pin_latency $pin $clock $scene}]
}

# a buffer that takes over the given loads, beside them, and the net it drives;
# with a pair cell the buffer is listed to become two inverters of that cell,
# the second at the point given or beside the first
proc buffer_loads {pins cell name {location {}} {pair {}} {second {}}} {
  if {$location eq ""} {
    set location [centre_of $pins]
  }

  # the synchronizers' flops stay untouched, which would refuse the move of their clock pins
  set held {}
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name $name]
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  set_dont_touch $buffer
  if {$pair ne ""} {
    lappend ::inverter_pairs [list [get_full_name $buffer] $pair $second]
  }
  return $buffer
}

# the listed buffers become their pairs, once no buffer is inserted on their nets any more
proc split_pairs {} {
  foreach entry $::inverter_pairs {
    lassign $entry name cell second
    split_buffer [get_cells $name] $cell $second
  }
  puts "clock paths: [llength $::inverter_pairs] buffers split into inverter pairs"
  set ::inverter_pairs {}
}
set ::inverter_pairs {}

# repeaters from a source point to a buffer, one every step microns, along x first and then y
proc repeat_towards {buffer source cell step name {pair {}}} {
  lassign $source source_x source_y
  lassign [[$::block findInst [get_full_name $buffer]] getLocation] x y
  set x [microns_of $x]
  set y [microns_of $y]
  set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
  set count [expr {int($length / $step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step}]
    set run_y [expr {min($along, abs($y - $source_y))}]
    set run_x [expr {$along - $run_y}]
    set point [list [expr {$x + ($source_x > $x ? 1 : -1) * $run_x}] [expr {$y + ($source_y > $y ? 1 : -1) * $run_y}]]
    # of a pair, the second inverter goes halfway, so both drive equal wires
    lassign [[$::block findInst [get_full_name $buffer]] getLocation] last_x last_y
    set halfway [list [expr {([lindex $point 0] + [microns_of $last_x]) / 2}] \
      [expr {([lindex $point 1] + [microns_of $last_y]) / 2}]]
    set buffer [buffer_loads [get_pins [get_full_name $buffer]/A] $cell ${name}_$index $point $pair $halfway]
  }
  return $buffer
}

# delay buffers ahead of a group's root until its mean latency reaches the aim
proc delay_group {group clock scene aim step cell {pair {}}} {
  set root [dict get $::groups $group root]
  set added 0
  while {[lindex [group_latency $group $clock $scene 400] 2] < $aim - $step / 2.0} {
    set input [get_pins [get_full_name $root]/A]
    set root [buffer_loads $input $cell delay_${group}_$added {} $pair]
    estimate_parasitics -placement
    incr added
  }
  dict set ::groups $group root $root
  puts "$group: $added delay buffers"
}

# leaf buffers of a tree: buffers below the root whose net drives no other buffer
proc tree_leaves {root} {
  set nets [list $root]
  set leaves {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [[$inst findITerm Y] getNet]
      set inner 0
      foreach load [$below getITerms] {
        if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
          set inner 1
        }
      }
      if {$inner} {
        lappend nets $below
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

# one line a group: latency at its registers or pins
proc report_groups {stage scene clock} {
  set lines {}
  foreach group [dict keys $::groups] {
    if {[dict get $::groups $group clock] ne $clock} {
      continue
    }
    lassign [group_latency $group $clock $scene] least most mean
    lappend lines [format "%s %s %s %s %d latency_ps %.1f to %.1f mean %.1f skew_ps %.1f" $stage $scene $clock $group \
      [llength [dict get $::groups $group members]] $least $most $mean [expr {$most - $least}]]
  }
  puts [join $lines \n]
  return $lines
}

# sinks below a clock net through its buffers and inverters: register clock pins and macro pins
proc tree_sinks {net} {
  set nets [list $net]
  set sinks {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks [sta::db_to_sta_pin $iterm]
      }
    }
  }
  return $sinks
}

# the clock groups of a built layout, found from the roots that the tree stage named
proc find_groups {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_(core_ports|core_registers|core_partitions|reg_root|scan_partitions)\d*(?:_second)?$} [$inst getName] -> kind]} {
      dict set roots $kind [[$inst findITerm Y] getNet]
    }
  }
  set registers {}
  set memories {}
  foreach pin [tree_sinks [dict get $roots core_registers]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  set partition_pins [tree_sinks [dict get $roots core_partitions]]
  set ::groups [dict create \
    ports [dict create clock core_clk members [tree_sinks [dict get $roots core_ports]]] \
    registers [dict create clock core_clk members $registers] \
    partitions [dict create clock core_clk members $partition_pins] \
    memories [dict create clock core_clk members $memories] \
    scan_registers [dict create clock scan_clk members [tree_sinks [dict get $roots reg_root]]] \
    scan_partitions [dict create clock scan_clk members [tree_sinks [dict get $roots scan_partitions]]] \
    scan_core [dict create clock scan_clk members $partition_pins]]
}

# every mode's slack, and the trees at SS and FF in the functional and shift modes
proc report_stage {stage} {
  set lines [report_scenes $stage]
  foreach scene {full_slow full_fast} {
    lappend lines {*}[report_groups $stage $scene core_clk]
  }
  foreach scene {shift_slow shift_fast} {
    lappend lines {*}[report_groups $stage $scene scan_clk]
  }
  return $lines
}
