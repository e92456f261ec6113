set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : $::env(SIGNOFF_MODE)}]

# clock of each tree in the mode
switch $mode {
  full {
    set link_clock lnk_full_clk
    set link_period 1000
    set core_clock core_clk
    set core_period 1000
  }
  reduced {
    set link_clock lnk_red_clk
    set link_period 1600
    set core_clock core_clk
    set core_period 1000
  }
  shift {
    set link_clock scan_clk
    set link_period 10000
    set core_clock core_clk
    set core_period 10000
  }
  default {
    error "unknown mode $mode"
  }
}

# clocks
if {$mode eq "shift"} {
  # the parent's core mux passes scan_clk to core_clk while shifting, so both
  # trees take one 10 ns clock; the core pin's is named apart, since the parent
  # brings it later than scan_clk by the window of each corner, which lines the
  # core tree up with the link tree behind the mux
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  set_clock_uncertainty -setup 300 [all_clocks]
  source sdc/lrm_quad_shift_window.tcl
  set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : $::env(CORNER)}]
  lassign [dict get $shift_core_window $corner] earliest latest
  set_clock_latency -source [expr {($earliest + $latest) / 2.0}] [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name $link_clock -period $link_period [get_ports $link_clock]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup [expr {0.03 * $link_period}] [get_clocks $link_clock]
}
set_clock_uncertainty -hold 10 [all_clocks]

# the window's spread about its middle falls on the paths between the two
# trees alone, so it is an uncertainty between the clocks, not a source latency
# range, which the timer would also charge within each tree
if {$mode eq "shift"} {
  set spread [expr {($latest - $earliest) / 2.0}]
  foreach {from to} {scan_clk core_clk core_clk scan_clk} {
    set_clock_uncertainty -hold [expr {10 + $spread}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -setup [expr {300 + $spread}] -from [get_clocks $from] -to [get_clocks $to]
  }
}

# link clock mux
set mux u_link_mux
set enable_pins [dict create \
  full    [get_pins $mux.g_input\[0\].g_func.u_enable/QN] \
  reduced [get_pins $mux.g_input\[1\].g_func.u_enable/QN] \
  shift   [get_pins $mux.g_input\[2\].g_scan.u_enable/QN]]

# the rate is loaded into the hold flop at link training, while the link is held
# in reset, and the mux has settled on that input before the reset ends; each
# mode holds the enable flops and the hold flop at that state
dict for {input pin} $enable_pins {
  set_case_analysis [expr {$input eq $mode}] $pin
}
set_case_analysis [expr {$mode ne "reduced"}] [get_pins u_rate_hold.u_flop/QN]

# an unselected functional input is not requested, so its synchronizer holds
# low and its pulse limiter holds nothing against the selected input
set sync_pins [dict create \
  full    [get_pins $mux.g_input\[0\].g_func.u_sync2/QN] \
  reduced [get_pins $mux.g_input\[1\].g_func.u_sync2/QN]]
dict for {input pin} $sync_pins {
  if {$input ne $mode} {
    set_case_analysis 1 $pin
  }
}

# the domain scan enable follows scan_en, sequenced by the mux; it is low while
# a functional input is passed and high once scan_clk is
set scan_value [expr {$mode eq "shift"}]
set_case_analysis $scan_value [get_ports {scan_en scan_en_core}]
set_case_analysis $scan_value [get_pins $mux.g_input\[2\].g_scan.u_scan_state/QN]

# an unselected mux input drives only its enable synchronizer, which holds while
# the mux stays on another input; scan_clk is also stopped outside shift
foreach port {lnk_full_clk lnk_red_clk scan_clk} {
  if {$port ne $link_clock} {
    set_case_analysis 0 [get_ports $port]
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the lane fifo macro has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# phy lanes: the chip gives 40% of the link period at the top's pins, and the
# top keeps another 10% for its port buffer and the wire to the partition pin.
# The PHY launches each word beside its clock, so the delays count from the
# link clock at the pin, not from its arrival at the capturing flops. In shift
# the words carry no data and take the partition's scan budget, 40% of the
# period, which the falling edge meets.
set phy_inputs [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival $link_clock] -max [expr {0.40 * $link_period}] $phy_inputs
  set_input_delay {*}[at_mean_arrival $link_clock] -min 0 $phy_inputs
} else {
  set_input_delay -clock $link_clock -max [expr {0.50 * $link_period}] $phy_inputs
  set_input_delay -clock $link_clock -min 0 $phy_inputs
}

# core side: each port meets one register next to its pin, so the partition
# keeps 40% of the cycle and the parent 60% for the sequencer's runs across the
# top and the crossbar input registers
set core_inputs [get_ports {seq_rd seq_tag[*] cfg_rate core_rst_sync_n}]
set core_outputs [get_ports {lane_data[*] lane_valid[*] sts_*}]
set_input_delay {*}[at_mean_arrival $core_clock] -max [expr {0.60 * $core_period}] $core_inputs
set_input_delay {*}[at_mean_arrival $core_clock] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival $core_clock] -max [expr {0.60 * $core_period}] $core_outputs
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 $core_outputs

# scan ports, chain 0 on the link tree and chain 1 on the core tree. The tester
# changes scan_in while scan_clk is low, and chain 0 opens with falling-edge
# flops, so its input counts from the fall.
if {$mode eq "shift"} {
  set_input_delay {*}[at_mean_arrival $link_clock] -clock_fall -max [expr {0.60 * $link_period}] [get_ports {scan_in[0]}]
  set_input_delay {*}[at_mean_arrival $link_clock] -clock_fall -min 0 [get_ports {scan_in[0]}]
  set_input_delay {*}[at_mean_arrival $core_clock] -max [expr {0.60 * $core_period}] [get_ports {scan_in[1]}]
  set_input_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports {scan_in[1]}]
} else {
  # the chains carry test data only in shift, and the top holds their inputs at 0 outside it
  set_case_analysis 0 [get_ports scan_in*]
}
set_output_delay {*}[at_mean_arrival $link_clock] -max [expr {0.60 * $link_period}] [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival $link_clock] -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival $core_clock] -max [expr {0.60 * $core_period}] [get_ports {scan_out[1]}]
set_output_delay {*}[at_mean_arrival $core_clock] -min 0 [get_ports {scan_out[1]}]

# asynchronous inputs
set resets [get_ports {rst_lnk_n rst_por_n}]
set link_settings [get_ports {cfg_lock_count[*] cfg_fail_limit[*]}]
set test_mode [get_ports test_mode]
set_input_delay 0 -clock $core_clock [concat $resets $link_settings]
# in shift test_mode reaches only the synchronizers of the stopped functional inputs
if {$mode ne "shift"} {
  set_input_delay 0 -clock $core_clock $test_mode
}

# the resets assert at any time and are released through reset synchronizers;
# the bound keeps the assertion within one core cycle of every flop
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# the link settings change only while the link is held in reset and enter the
# link tree through synchronizers; the bound keeps each bit within one core cycle
set_max_delay 1000 -ignore_clock_latency -from $link_settings
set_false_path -hold -from $link_settings

# test_mode changes only while shifting and enters the link mux through a
# two-flop synchronizer on each functional input; the bound keeps it within one
# core cycle
set_max_delay 1000 -ignore_clock_latency -from $test_mode
set_false_path -hold -from $test_mode

# link and core crossings
if {$mode ne "shift"} {
  # every crossing between the trees lands in a synchronizer or a reset
  # synchronizer: gray counts, levels and the link reset one way, the core reset
  # the other; the bound holds each bit to one core cycle
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $link_clock] -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link_clock]

  # a synchronizer takes either value of a bit that changes at its edge
  set_false_path -hold -from [get_clocks $link_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link_clock]
}
