set report [open $::env(REPORT) w]

proc record {args} {
  puts $::report [join $args " "]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# every input must be there before the session spends time on the libraries
foreach variable {QUAD_NETLIST TOP_NETLIST TOP_SPEF QUAD_SPEF SDC_FILE} {
  if {![file readable $::env($variable)]} {
    record missing $variable $::env($variable)
    close $report
    error "$variable $::env($variable) cannot be read"
  }
}
record corner $::env(CORNER)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)

# the functional modes give the capture clocks, and the enable scene is shift with scan_en and the domain scan
# enables left free
set scenes {full reduced enable}
foreach scene $scenes {
  set_mode $scene
  define_scene $scene -mode $scene -liberty $::env(LIB_FILES)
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
set_mode enable
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    record unannotated enable $name
    incr unannotated
  }
}
if {$unannotated} {
  close $report
  error "$unannotated drivers with loads have no parasitics"
}

# constraints with the trees propagated
set ::clock_tree_built 1
if {[info exists ::env(SIGNOFF_MODE)]} {
  unset ::env(SIGNOFF_MODE)
}
foreach scene $scenes {
  set_mode $scene
  set ::env(MODE) [expr {$scene eq "enable" ? "shift" : $scene}]
  read_sdc -mode $scene $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# scan_en and the domain scan enables are held by case analysis in every mode, so the enable scene lifts it and
# gives scan_en the window of the tester protocol: the margin after the fall of scan_clk and before its next rise
set_mode enable
set state_pins [get_pins -hierarchical *g_scan.u_scan_state/QN]
unset_case_analysis [get_ports scan_en]
unset_case_analysis $state_pins
set scan_clock [get_clocks scan_clk]
set scan_period [get_property $scan_clock period]
set scan_fall [expr {[lindex [$scan_clock waveform] 1] * 1e12}]
set margin $::env(SCAN_EN_MARGIN)
set latest_change [expr {$scan_period - $margin}]
set earliest_change [expr {$scan_fall + $margin}]
set_input_delay -clock scan_clk -max $latest_change [get_ports scan_en]
set_input_delay -clock scan_clk -min $earliest_change [get_ports scan_en]
record budget scan_en period_ps [format %.2f $scan_period] fall_ps [format %.2f $scan_fall] \
  margin_ps [format %.2f $margin] max_ps [format %.2f $latest_change] min_ps [format %.2f $earliest_change]

# scan cells of the libraries
set scan_cells {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[get_property $cell is_sequential] && [llength [get_lib_pins -quiet [get_full_name $cell]/SE]] &&
      [llength [get_lib_pins -quiet [get_full_name $cell]/SI]] && $name ni $scan_cells} {
    lappend scan_cells $name
    record scan_cell $name
  }
}
set scan_flops {}
foreach name $scan_cells {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    lappend scan_flops [get_full_name $cell]
  }
}
set enable_pins [lmap flop $scan_flops {get_pins $flop/SE}]

proc path_end_line {kind fields path_end} {
  set data [list arrival_ps [ps [$path_end data_arrival_time]] clock_ps [ps [$path_end target_clk_arrival]] \
    edge_ps [ps [$path_end target_clk_time]] latency_ps [ps [$path_end target_clk_delay]] \
    margin_ps [ps [$path_end margin]] crpr_ps [ps [$path_end crpr]] required_ps [ps [$path_end data_required_time]] \
    slack_ps [ps [$path_end slack]]]
  record $kind {*}$fields {*}$data
}

# scan_en from its pin to the first synchronizer stage of each mux's scan input
foreach state $state_pins {
  set name [get_full_name $state]
  regexp {^(.*)\.g_input\[\d+\]\.g_scan\.u_scan_state/QN$} $name -> mux
  set prefix [string range $name 0 end-[string length .u_scan_state/QN]]
  record mux $mux state $prefix.u_scan_state
  set sync [get_pins -quiet $prefix.u_sync1/D]
  foreach {check side} {setup max hold min} {
    set ends [expr {$sync eq "" ? "" : [find_timing_paths -scenes enable -path_delay $side \
      -from [get_ports scan_en] -to $sync]}]
    if {![llength $ends]} {
      record sync $mux $check none
      continue
    }
    path_end_line sync [list $mux $check] [lindex $ends 0]
  }
}

# each domain scan enable to the SE pins: the fall when shift is left, late and early, and the rise on entry
foreach state $state_pins {
  set name [get_full_name $state]
  regexp {^(.*)\.g_input\[\d+\]\.g_scan\.u_scan_state/QN$} $name -> mux
  set clock_pin [get_pins [string range $name 0 end-3]/CLK]
  foreach {side transition} {max fall min fall max rise} {
    set ends [find_timing_paths -scenes enable -path_delay $side -from $clock_pin -${transition}_to $enable_pins \
      -group_path_count 100000000 -endpoint_path_count 1]
    foreach path_end $ends {
      set pin [get_full_name [get_property $path_end endpoint]]
      set start none
      foreach point [$path_end points] {
        if {[get_full_name [$point pin]] eq $name} {
          set start [ps [$point arrival]]
          break
        }
      }
      path_end_line enable [list $mux $side $transition $pin state_ps $start] $path_end
    }
  }
}

# the SE pins behind each partition's scan_en_core pin
foreach instance $partitions {
  foreach pin [get_fanout -from [get_pins $instance/scan_en_core] -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[string match */SE $name]} {
      record through $instance/scan_en_core $name
    }
  }
}

# the request path from each scan state to the first synchronizer stage of its mux's functional inputs; the
# scan input's enable is already low when the state falls, so its case analysis is lifted for this last step
proc earliest {pin} {
  with_output_to_variable text {report_arrival -scene enable -digits 3 $pin}
  set found {}
  foreach {match early late} [regexp -all -inline {\(scan_clk \^\) [rf] (-?[\d.]+):(-?[\d.]+)} $text] {
    lappend found $early
  }
  expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}
}

unset_case_analysis [get_pins -hierarchical *g_scan.u_enable/QN]
foreach state $state_pins {
  set name [get_full_name $state]
  regexp {^(.*)\.g_input\[\d+\]\.g_scan\.u_scan_state/QN$} $name -> mux
  foreach pin [get_pins -quiet $mux.g_input*.g_func.u_sync1/D] {
    record request_path $mux [get_full_name $pin] state_ps [earliest $state] early_ps [earliest $pin]
  }
}

# clock latencies of the functional modes, at each scan flop and at the first synchronizer stage of each
# functional mux input, with the period and setup uncertainty of the input's clock
proc latencies {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set found {}
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
    lappend found $clock $early $late
  }
  return $found
}

foreach scene {full reduced} {
  set_mode $scene
  foreach pin [get_pins -hierarchical *g_func.u_sync1/CLK] {
    set name [get_full_name $pin]
    regexp {^(.*)\.g_input\[\d+\]\.g_func\.u_sync1/CLK$} $name -> mux
    set prefix [string range $name 0 end-[string length .u_sync1/CLK]]
    foreach {clock early late} [latencies $pin $scene] {
      set ends [find_timing_paths -scenes $scene -path_delay max -to [get_pins $prefix.u_sync2/D]]
      if {![llength $ends]} {
        record request $scene $mux $clock none
        continue
      }
      set path_end [lindex $ends 0]
      set uncertainty [expr {[$path_end target_clk_arrival] + [$path_end crpr] - [$path_end margin] -
                             [$path_end data_required_time]}]
      record request $scene $mux $clock $name early_ps $early late_ps $late \
        period_ps [format %.2f [get_property [get_clocks $clock] period]] uncertainty_ps [ps $uncertainty]
    }
  }
  foreach flop $scan_flops {
    set found [latencies [get_pins $flop/CLK] $scene]
    if {![llength $found]} {
      record flop $scene $flop none
    }
    foreach {clock early late} $found {
      record flop $scene $flop $clock early_ps $early late_ps $late
    }
  }
}

record end
close $report
