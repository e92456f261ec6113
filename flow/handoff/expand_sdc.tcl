lassign $argv source_sdc mode arrivals_file helpers output corner
set helpers [lmap helper $helpers {file normalize $helper}]

set file [open $arrivals_file]
set arrivals [read $file]
close $file

# commands written to the hand-off file as they are issued
set timing_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_sense set_propagated_clock set_case_analysis set_timing_derate
  set_driving_cell set_drive set_load set_input_transition set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_min_pulse_width set_data_check
  set_ideal_network set_ideal_latency set_sense group_path set_units
}

# exceptions and mode settings, which must carry their reason
set reasoned {
  set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_disable_timing
  set_case_analysis
}

set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}

# a query returns one token that holds its head, such as "get_pins -hierarchical", and its patterns
proc token {head patterns} {
  list "\x01[list $head $patterns]"
}

proc is_objects {value} {
  if {[catch {llength $value} count] || $count == 0} {
    return 0
  }
  foreach element $value {
    if {[string index $element 0] ne "\x01"} {
      return 0
    }
  }
  return 1
}

proc braced {patterns} {
  if {![llength $patterns]} {
    return ""
  }
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_./*:-]+$} [lindex $patterns 0]]} {
    return [lindex $patterns 0]
  }
  foreach pattern $patterns {
    if {![regexp {^[^\s{}\\"]+$} $pattern]} {
      return [list $patterns]
    }
  }
  return "{[join $patterns]}"
}

# an object list as one query, the patterns of like queries merged
proc render_objects {value} {
  set heads {}
  set patterns {}
  foreach element $value {
    lassign [string range $element 1 end] head own
    lappend heads $head
    lappend patterns {*}$own
  }
  if {[llength [lsort -unique $heads]] == 1} {
    return [string trimright "\[[lindex $heads 0] [braced $patterns]"]\]
  }
  set parts {}
  foreach element $value {
    lassign [string range $element 1 end] head own
    lappend parts [string trimright "\[$head [braced $own]"]\]
  }
  return "\[list [join $parts]\]"
}

proc render_word {word} {
  if {[is_objects $word]} {
    return [render_objects $word]
  }
  list $word
}

proc query {name args} {
  set head [list $name]
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in {-of_objects -filter}} {
      incr index
      lappend head $word [render_word [lindex $args $index]]
    } elseif {[string index $word 0] eq "-"} {
      lappend head $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $patterns] && $name ni {all_inputs all_outputs all_clocks all_registers}} {
    error "$name names no object"
  }
  token [join $head] $patterns
}

# the helper's port budget: the words that it gave on the layout for this clock and mode
proc at_mean_arrival {clock} {
  global arrivals mode
  if {![dict exists $arrivals $mode $clock]} {
    error "no arrival of $clock in mode $mode was recorded on the layout"
  }
  set words {}
  foreach {option value} [dict get $arrivals $mode $clock] {
    if {$option eq "-reference_pin"} {
      set value [token get_pins [list $value]]
    }
    lappend words $option $value
  }
  return $words
}

# a comment stands for a command when it is in the command's paragraph of the
# source and no brace closes its block before the command
proc comment_reaches {lines comment command} {
  set depth 0
  for {set index [expr {$comment + 1}]} {$index < $command} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*#} $line]} {
      continue
    }
    foreach char [split [regsub -all {\\[{}]} $line ""] ""] {
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] < 0} {
        return 0
      }
    }
  }
  return 1
}

set sources {}
set items {}

proc record {name frame args} {
  global sources items
  if {[dict get $frame type] ne "source" || ![dict exists $frame file] || ![dict exists $frame line]} {
    error "$name is issued where its line in the source is unknown"
  }
  set path [dict get $frame file]
  if {![dict exists $sources $path]} {
    set file [open $path]
    dict set sources $path [split [read $file] \n]
    close $file
  }
  set lines [dict get $sources $path]
  set at [expr {[dict get $frame line] - 1}]
  set start $at
  while {$start > 0 && [string trim [lindex $lines $start-1]] ne ""} {
    incr start -1
  }
  set comments {}
  for {set index $start} {$index < $at} {incr index} {
    if {[regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text] && [comment_reaches $lines $index $at]} {
      lappend comments $index $text
    }
  }
  set text [join [lmap word [list $name {*}$args] {render_word $word}]]
  lappend items [list $text [list $path $start] $comments]
  return ""
}

# a sourced file runs in place, but for the sign-off helper, whose answers
# stand in the arrivals
proc source_file {path} {
  global helpers sandbox
  if {[file normalize $path] in $helpers} {
    return ""
  }
  $sandbox eval [list ::handoff_source $path]
}

# the constraints run in an interpreter of their own, where a query returns its
# own text and a timing command is written down with its place in the source
set sandbox [interp create]
$sandbox eval {rename source ::handoff_source}
$sandbox alias source source_file
$sandbox alias ::handoff_record record
# a command in the body of a loop that keeps no line takes the line of the
# nearest command of the file around it
$sandbox eval {
  proc ::handoff_place {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict exists $frame line]} {
        return $frame
      }
    }
    return [info frame -2]
  }
}
foreach name $timing_commands {
  $sandbox eval [list proc $name args "::handoff_record $name \[::handoff_place\] {*}\$args"]
}
foreach name $queries {
  $sandbox alias $name query $name
}
$sandbox alias at_mean_arrival at_mean_arrival

# a file without a corner serves every corner, so constraints that ask for one
# stop the expansion
set ::env(MODE) $mode
set ::env(SIGNOFF_MODE) $mode
if {$corner eq ""} {
  unset -nocomplain ::env(CORNER) ::env(SIGNOFF_CORNER)
} else {
  set ::env(CORNER) $corner
  set ::env(SIGNOFF_CORNER) $corner
}
source_file $source_sdc

# paragraphs as in the source: each under the comments that reach its commands
set paragraphs {}
set paragraph {}
set last_place ""
foreach item $items {
  lassign $item text place comments
  if {$place ne $last_place} {
    if {[llength $paragraph]} {
      lappend paragraphs $paragraph
    }
    set paragraph {}
    set written {}
    set last_place $place
  }
  foreach {index comment} $comments {
    if {$index ni $written} {
      lappend paragraph "# $comment"
      lappend written $index
    }
  }
  lappend paragraph $text
}
if {[llength $paragraph]} {
  lappend paragraphs $paragraph
}

# the helper propagated every clock once the trees were built, which the file
# states after the clocks
if {[dict exists $arrivals $mode propagated]} {
  set last_clocks -1
  for {set index 0} {$index < [llength $paragraphs]} {incr index} {
    if {[lsearch -glob [lindex $paragraphs $index] "create_clock *"] >= 0} {
      set last_clocks $index
    }
  }
  if {$last_clocks < 0} {
    error "mode $mode propagates its clocks but creates none"
  }
  set paragraphs [linsert $paragraphs $last_clocks+1 [list \
    "# the clock trees are built in the layout, so every clock is propagated" \
    "set_propagated_clock \[all_clocks\]"]]
}

# every exception and case setting under a comment of its own paragraph
set missing {}
foreach paragraph $paragraphs {
  set commented 0
  foreach line $paragraph {
    if {[string match "#*" $line]} {
      set commented 1
    } elseif {[lindex [split $line] 0] in $reasoned && !$commented} {
      lappend missing $line
    }
  }
}
if {[llength $missing]} {
  puts stderr "$source_sdc, mode $mode: no reason written above [llength $missing] exceptions, such as:"
  puts stderr [join [lrange $missing 0 2] \n]
  exit 1
}

set file [open $output w]
puts $file [join [lmap paragraph $paragraphs {join $paragraph \n}] \n\n]
close $file
puts "$output: [llength $items] commands"
