source flow/checks.tcl
source flow/scenes.tcl
source flow/pairs.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ports: each input that meets logic gets a buffer of its own, and each output
# a buffer or inverter as its driver and no other logic on its net; the clock
# inputs of the link mux get one each, so the mux's enable flops hang on a tree
# of their own too
proc logic_pins {pins} {
  set found {}
  foreach pin $pins {
    set cell [get_lib_cells */[get_property [get_cells -of_objects $pin] ref_name]]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      lappend found $pin
    }
  }
  return $found
}

# the port buffers are kept through repair, which took out those of the PHY
# inputs once their capture flops needed no hold buffers behind them
proc buffer_port {port} {
  set name port_[regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
  set net [get_nets -of_objects $port]
  if {[get_property $port direction] eq "input"} {
    if {[llength [logic_pins [get_pins -quiet -of_objects $net -filter "direction == input"]]]} {
      set_dont_touch [insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -buffer_name $name -net_name $name]
    }
    return
  }
  if {[llength [logic_pins [get_pins -quiet -of_objects $net -filter "direction == output"]]]} {
    set_dont_touch [insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -buffer_name $name -net_name $name]
    set net [get_nets -of_objects $port]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [logic_pins $loads]]} {
    set_dont_touch [insert_buffer -load_pins $loads -buffer_cell $::env(PORT_BUFFER) -buffer_name ${name}_inner \
      -net_name ${name}_inner]
  }
}

set mux_inputs {lnk_full_clk lnk_red_clk scan_clk}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] ni [concat core_clk $mux_inputs]} {
    buffer_port $port
  }
}
foreach port [get_ports $mux_inputs] {
  insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(MUX_INPUT_BUFFER) \
    -buffer_name clkbuf_[get_name $port] -net_name clknet_[get_name $port]
}

# the mux's own flops hang on a second buffer, so that the gate that passes the
# clock sees only its input buffer; with the limiter there are seven of them
foreach port [get_ports $mux_inputs] {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set flop_pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {![string match *u_gate* [get_full_name $pin]]} {
      lappend flop_pins $pin
    }
  }
  # the mux cells are kept from synthesis on, so they are released for the edit
  set flops [get_cells -of_objects $flop_pins]
  unset_dont_touch $flops
  insert_buffer -load_pins $flop_pins -buffer_cell $::env(MUX_FLOP_BUFFER) \
    -buffer_name clkbuf_flops_[get_name $port] -net_name clknet_flops_[get_name $port]
  set_dont_touch $flops
}

# each gate's clock pin gets a small pair of inverters beside it, which drives
# that pin alone, so that the gate sees the slews that the combine sees from it
set gate_drivers {}
set index 0
foreach name $mux_inputs pin {A B C} {
  set port [get_ports $name]
  set gate_pin [get_pins u_link_mux.g_three.g_gate\[$index\].u_gate/$pin]
  set gate [[sta::sta_to_db_pin $gate_pin] getInst]
  lassign [$gate getLocation] gate_x gate_y
  $gate setDoNotTouch 0
  lappend gate_drivers [insert_buffer -load_pins $gate_pin -buffer_cell $::env(MUX_INPUT_BUFFER) \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu + 0.27}]] \
    -buffer_name clkbuf_gate_[get_name $port] -net_name clknet_gate_[get_name $port]]
  $gate setDoNotTouch 1
  incr index
}

# the buffers on the way to each gate become pairs of equal inverters, once
# no buffer is inserted on their nets any more
foreach port [get_ports $mux_inputs] {
  split_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]] \
    $::env(MUX_INPUT_PAIR)
}
foreach driver $gate_drivers {
  split_buffer $driver $::env(GATE_DRIVER_PAIR)
}
detailed_placement

# clock wires on M5, whose resistance is under half of the platform's clock estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the macros' clock pins leave their nets while the trees are built, or the
# tree builder gives them a branch of their own, clocked apart from the registers
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {wclk rclk} {
    set iterm [$inst findITerm $name]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# the mux's combine drives one buffer beside it, whose input is as heavy as the
# combine's own input, so that the gate and the combine see equal loads and
# their rise and fall delays cancel
set combine [get_pins u_link_mux.g_three.u_combine/Y]
set combine_inst [[sta::sta_to_db_pin $combine] getInst]
lassign [$combine_inst getLocation] combine_x combine_y
set link_loads [get_pins -of_objects [get_nets -of_objects $combine] -filter "direction == input"]

# the synchronizers' flops stay untouched, which would refuse the move of their clock pins
set held {}
foreach pin $link_loads {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
set root_buffer [insert_buffer -load_pins $link_loads -buffer_cell $::env(MUX_ROOT_BUFFER) \
  -location [list [expr {double($combine_x) / $dbu}] [expr {double($combine_y) / $dbu + 0.27}]] \
  -buffer_name clkbuf_link_root -net_name clknet_link_root]
foreach inst $held {
  $inst setDoNotTouch 1
}
set_dont_touch $root_buffer
detailed_placement

# link tree from the mux output, core tree from its pin; each serves every mode
# with the same buffers. The tree's nets get no wider rule, on which the repair
# after the tree stops.
set link_root [get_full_name [get_nets -of_objects [get_pins [get_full_name $root_buffer]/Y]]]
clock_tree_synthesis -clk_nets [list $link_root core_clk] \
  -root_buf BUFx16f_ASAP7_75t_R \
  -buf_list {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
  -max_skew $::env(CLOCK_SKEW) \
  -apply_ndr none
report_cts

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

# each macro clock pin gets a buffer of its own beside the leaf buffers of the
# branch nearest to it, so that it is clocked with its registers: wclk on the
# link tree, rclk on the core tree
foreach pair $macro_clocks {
  lassign $pair iterm root
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach leaf [tree_leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  $iterm connect [[$nearest findITerm A] getNet]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _]
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $pin \
    -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
}

# in shift both trees take scan_clk at once, so the core tree goes up to the top
# of its planned 60 to 140 ps, nearer the link tree behind the mux, through
# buffers between its pin and its root buffer
set ::clock_tree_built 1
proc mean_latency {clock} {
  set times [dict values [lindex [::clock_arrival::sinks $clock] 1]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
estimate_parasitics -placement
set core_root [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]
while {[mean_latency core_clk] < $::env(CORE_INSERTION) - $::env(CORE_DELAY_STEP) / 2.0} {
  insert_buffer -load_pins $core_root -buffer_cell $::env(CORE_DELAY_BUFFER) \
    -buffer_name clkdelay_core -net_name clknet_delay_core
  estimate_parasitics -placement
}
detailed_placement

# repair in every mode at both corners at once, against the constraints read
# again over the built trees
read_scenes
estimate_parasitics -placement
set report [report_scenes tree]
lappend report {*}[report_trees tree [lmap mode $::env(MODES) {set scene ${mode}_slow}]]

# setup only: hold waits for the global route, since the placement's wire
# estimate read the trees about 10% slower than extraction, and hold repaired
# here left 416 of the partition's 1,081 hold buffers on paths that met hold
# without them (layout 21, run record Salalah-LRM: hold buffers by cause)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
global_connect
detailed_placement
check_placement -verbose

check_macros
check_supplies
foreach mode $::env(MODES) {
  set_mode ${mode}_slow
  check_endpoints
}

# figures and paths after the repair
estimate_parasitics -placement
lappend report {*}[report_scenes repaired]
lappend report {*}[report_trees repaired [lmap mode $::env(MODES) {set scene ${mode}_slow}]]
set file [open $::env(OUTPUT_DIR)/cts_timing.txt w]
puts $file [join $report \n]
close $file
foreach mode $::env(MODES) {
  report_checks -path_delay max -scenes ${mode}_slow -group_path_count 2 >> $::env(OUTPUT_DIR)/cts_timing.txt
  report_checks -path_delay min -scenes [list ${mode}_slow ${mode}_fast] -group_path_count 2 >> $::env(OUTPUT_DIR)/cts_timing.txt
}
report_design_area

write_db $::env(OUTPUT_DIR)/cts.odb
