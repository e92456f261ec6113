set report [open $::env(REPORT) w]
set paths [open $::env(PATHS) w]
set corner $::env(CORNER)

proc record {args} {
  puts $::report [join $args " "]
}

proc ps {value} {
  format %.2f [expr {$value * [sta::unit_scale time] * 1e12}]
}

# partition copy of a pin or instance name, or top
proc scope_of {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# every input must be there before the session spends time on the libraries
foreach variable {QUAD_NETLIST TOP_NETLIST TOP_SPEF QUAD_SPEF SDC_FILE} {
  if {![file readable $::env($variable)]} {
    record missing $variable $::env($variable)
    close $report
    error "$variable $::env($variable) cannot be read"
  }
}
record corner $corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)

# one scene a mode, and the parasitics read once the scenes stand so that every scene gets them
foreach mode $::env(MODES) {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] {get_full_name $cell}]]
read_spef $::env(TOP_SPEF)
record parasitics top $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(QUAD_SPEF)
  record parasitics $instance $::env(QUAD_SPEF)
}

# a driver without parasitics counts only where its net has loads, which tie cells and unused macro outputs lack
set unannotated 0
foreach mode $::env(MODES) {
  set_mode $mode
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
      record unannotated $mode $name
      incr unannotated
    }
  }
}
if {$unannotated} {
  close $report
  error "$unannotated drivers with loads have no parasitics"
}

# the constraints of each mode, with the trees propagated
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}
foreach mode $::env(MODES) {
  set_mode $mode
  set ::env(MODE) $mode
  read_sdc -mode $mode $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# slack of every endpoint, and the worst path across a partition boundary, inside a partition and at the top
proc path_scope {path_end} {
  set from [scope_of [get_full_name [get_property $path_end startpoint]]]
  set to [scope_of [get_full_name [get_property $path_end endpoint]]]
  if {$from ne $to} {
    return crossing
  }
  expr {$from eq "top" ? "top" : "partition"}
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc terminal {name} {
  set pin [get_pins -quiet $name]
  expr {$pin eq "" ? [get_ports $name] : $pin}
}

proc between_clocks {path_end launch capture} {
  expr {$launch ne $capture && "none" ni [list $launch $capture] && ![$path_end is_path_delay]}
}

proc report_slack {mode check} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $side -scenes $mode -group_path_count 10000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set figures {}
  foreach kind {all between_clocks crossing partition top} {
    dict set figures $kind {0 none 0 0}
  }
  set worst {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    set scope [path_scope $path_end]
    set kinds [list all $scope]
    if {[between_clocks $path_end $launch $capture]} {
      lappend kinds between_clocks
    }
    foreach kind $kinds {
      lassign [dict get $figures $kind] count least total violations
      incr count
      if {$least eq "none"} {
        set least $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violations
      }
      dict set figures $kind [list $count $least $total $violations]
    }
    if {![dict exists $worst $scope]} {
      dict set worst $scope [list $slack $launch $capture [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  dict for {kind values} $figures {
    lassign $values count least total violations
    record slack $mode $check $kind endpoints $count wns_ps [expr {$least eq "none" ? "none" : [ps $least]}] \
      tns_ps [ps $total] violations $violations
  }
  lassign [dict get $figures all] count least total violations
  if {$violations} {
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $mode -slack_max 0 -group_path_count $::paths_shown \
        -endpoint_path_count 1 -format full_clock_expanded -digits 2
    }
    puts $::paths "$mode $check violations\n$text"
  }
  foreach scope {crossing partition top} {
    if {![dict exists $worst $scope]} {
      record path $mode $check $scope none
      continue
    }
    lassign [dict get $worst $scope] slack launch capture from to
    record path $mode $check $scope slack_ps [ps $slack] launch $launch capture $capture from $from to $to
    with_output_to_variable text {
      report_checks -path_delay $side -scenes $mode -from [terminal $from] -to [terminal $to] \
        -format full_clock_expanded -digits 2
    }
    puts $::paths "$mode $check $scope\n$text"
  }
}

# violating endpoints written in full, worst first
set paths_shown 50
set checks [expr {$::env(SETUP) ? {setup hold} : {hold}}]
foreach mode $::env(MODES) {
  foreach check $checks {
    report_slack $mode $check
  }
}

# clock latency at every sink, midway between early and late, without the clock muxes' own flops
set mux_pattern "(^|/)([join $::env(CLOCK_MUXES) |])\\."
set out_registers {}
foreach pin [get_fanin -to [get_ports $::env(OUTPUT_PORTS)] -startpoints_only] {
  if {[get_property $pin direction] eq "input"} {
    dict set out_registers [get_full_name $pin] 1
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![regexp $mux_pattern [get_full_name [get_property $pin instance]]]} {
    lappend sinks $pin registers
  }
}
foreach macro $::env(MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $cell] {
      set port [get_property $pin liberty_port]
      if {$port ne "" && [get_property $port is_clock]} {
        lappend sinks $pin memories
      }
    }
  }
}

proc latencies {pin mode} {
  with_output_to_variable text {report_arrival -scene $mode -digits 3 $pin}
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    lappend found $clock [expr {($early + $late) / 2}]
  }
  return $found
}

# a sink's tree is named by the clock that reaches it in the functional modes, where each tree has a clock of
# its own
set trees {}
set arrivals {}
foreach mode $::env(MODES) {
  foreach {pin kind} $sinks {
    set found [latencies $pin $mode]
    dict set arrivals $mode [get_full_name $pin] $found
    foreach {clock latency} $found {
      switch -glob $clock {
        core_clk {dict set trees [get_full_name $pin] core}
        reg_clk {dict set trees [get_full_name $pin] reg}
        lnk_* {dict set trees [get_full_name $pin] link}
      }
    }
  }
}

foreach mode $::env(MODES) {
  foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    set found [dict get $arrivals $mode $name]
    if {![llength $found]} {
      record unclocked $mode $name
      continue
    }
    set tree [expr {[dict exists $trees $name] ? [dict get $trees $name] : "none"}]
    set scope [scope_of $name]
    foreach {clock latency} $found {
      record sink $mode $clock ${tree}_$kind $scope $name [ps $latency]
      if {[dict exists $out_registers $name]} {
        record sink $mode $clock out_registers $scope $name [ps $latency]
      }
    }
  }

  # the partitions' clock pins, where the link trees are measured from
  foreach instance $partitions {
    foreach port $::env(PARTITION_CLOCK_PINS) {
      set tree [expr {$port eq "core_clk" ? "core" : "link"}]
      foreach {clock latency} [latencies [get_pins $instance/$port] $mode] {
        record sink $mode $clock ${tree}_pin $instance $instance/$port [ps $latency]
      }
    }
  }
}

# in shift scan_clk reaches both clock pins of every copy; its arrival is taken at the first cell inputs
# behind each pin, since a hierarchical pin reads its driver's arrival and leaves out the top's wire
proc arrival_range {pin mode} {
  with_output_to_variable text {report_arrival -scene $mode -digits 3 $pin}
  if {![regexp {\(scan_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    return {}
  }
  list [ps $early] [ps $late]
}

if {"shift" in $::env(MODES)} {
  foreach instance $partitions {
    foreach port {core_clk scan_clk} {
      set net [get_nets -quiet $instance/$port]
      set loads {}
      foreach pin [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
          lappend loads $pin
        }
      }
      if {![llength $loads]} {
        record window_pin shift $instance $port none
      }
      foreach load $loads {
        set range [arrival_range $load shift]
        if {![llength $range]} {
          record window_pin shift $instance $port [get_full_name $load] unclocked
          continue
        }
        lassign $range early late
        record window_pin shift $instance $port [get_full_name $load] early_ps $early late_ps $late
      }
    }
  }
}

record end
close $report
close $paths
