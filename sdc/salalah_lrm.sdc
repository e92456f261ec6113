source /opt/signoff/sdc.tcl

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode full
}

# clocks
if {$mode eq "shift"} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
  set stopped [get_ports {core_clk reg_clk lnk_full_clk_* lnk_red_clk_*}]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
  set_clock_uncertainty -setup 120 [get_clocks reg_clk]
  for {set quad 0} {$quad < 4} {incr quad} {
    if {$mode eq "full"} {
      create_clock -name lnk_full_clk_$quad -period 1000 [get_ports lnk_full_clk_$quad]
      set_clock_uncertainty -setup 30 [get_clocks lnk_full_clk_$quad]
    } else {
      create_clock -name lnk_red_clk_$quad -period 1600 [get_ports lnk_red_clk_$quad]
      set_clock_uncertainty -setup 48 [get_clocks lnk_red_clk_$quad]
    }
  }
  set unused_rate [expr {$mode eq "full" ? "lnk_red_clk_*" : "lnk_full_clk_*"}]
  set stopped [get_ports [list scan_clk $unused_rate]]
}
set_clock_uncertainty -hold 10 [all_clocks]

# each mode runs only the clocks that its muxes pass; the other clock ports are held at 0, because a stopped
# input leaves its mux enable and synchronizer still
set_case_analysis 0 $stopped

# clock muxes and scan enable
# the enable flops of the core and register clock muxes hold the source that each mode selects; they are
# set by the mux's own synchronizers, which no static analysis can follow, so case analysis stands for them
set functional [expr {$mode ne "shift"}]
set_case_analysis [expr {!$functional}] [get_ports scan_en]
set_case_analysis $functional [get_pins -hierarchical *g_func.u_enable/QN]
set_case_analysis [expr {!$functional}] [get_pins -hierarchical *g_scan.u_enable/QN]
set_case_analysis [expr {!$functional}] [get_pins -hierarchical *g_scan.u_scan_state/QN]
# while shifting the functional inputs are not requested, so their synchronizers hold low and their pulse
# limiters hold nothing against scan_clk
if {!$functional} {
  set_case_analysis 1 [get_pins -hierarchical *g_func.u_sync2/QN]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so their arcs take 10%
foreach memory {fakeram_256x128 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# asynchronous resets
# every reset is asserted without a clock and released through a synchronizer, at the top or in a partition,
# so its path is bounded to one core period from the pin and has no hold check
set resets [get_ports {rst_core_n rst_reg_n rst_por_n rst_lnk_n_*}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# the same resets at the partition pins, where the partition synchronizes them on its link tree and core pin
set partition_resets [get_pins {u_quad*/rst_lnk_n u_quad*/rst_por_n}]
set_max_delay 1000 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# test mode
# test_mode changes only while shifting and enters each clock mux through a two-flop synchronizer on every
# functional input, in the top's muxes and in each partition's link mux, so it is bounded like the resets
if {$functional} {
  set_input_delay 0 -clock core_clk [get_ports test_mode]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

if {$mode eq "shift"} {

  # ports while shifting
  # the chains and the functional ports are all timed on scan_clk, with a fifth of its period each way;
  # the tester changes scan_in within 3 ns after the fall of scan_clk, where the link chains' first flops
  # take it (at least 2 ns after it, which the budget does not count)
  set inputs [get_ports {phy* sched_sync reg_req reg_we reg_addr* reg_wdata*}]
  set_input_delay {*}[at_mean_arrival scan_clk] -max 2000 $inputs
  set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
  set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -max 3000 [get_ports scan_in*]
  set_input_delay {*}[at_mean_arrival scan_clk] -clock_fall -min 0 [get_ports scan_in*]
  set_output_delay {*}[at_mean_arrival scan_clk] -max 2000 [all_outputs]
  set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]

} else {

  # phy lanes, 40% of the link period, counted from each quad's link clock at its pin, beside which the PHY
  # launches the words
  set link_period [expr {$mode eq "full" ? 1000 : 1600}]
  for {set quad 0} {$quad < 4} {incr quad} {
    set link [expr {$mode eq "full" ? "lnk_full_clk_$quad" : "lnk_red_clk_$quad"}]
    set phy [get_ports [list phy${quad}_rx_data* phy${quad}_rx_valid*]]
    set_input_delay -clock $link -max [expr {0.4 * $link_period}] $phy
    set_input_delay -clock $link -min 0 $phy
  }

  # output stream and schedule
  set_output_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports out_*]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports out_*]
  set_input_delay {*}[at_mean_arrival core_clk] -max 500 [get_ports sched_sync]
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports sched_sync]

  # register port
  set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
  set reg_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
  set_input_delay {*}[at_mean_arrival reg_clk] -max 1800 $reg_inputs
  set_input_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_inputs
  set_output_delay {*}[at_mean_arrival reg_clk] -max 1800 $reg_outputs
  set_output_delay {*}[at_mean_arrival reg_clk] -min 0 $reg_outputs

  # scan ports outside shift
  # the chains carry test data only in shift, so their inputs are held at 0 and their outputs are cut here
  set_case_analysis 0 [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]

  # each scan output on the clock of its chain's tree
  set chain_clocks [dict create 8 core_clk 9 reg_clk]
  for {set quad 0} {$quad < 4} {incr quad} {
    dict set chain_clocks [expr {2 * $quad}] [expr {$mode eq "full" ? "lnk_full_clk_$quad" : "lnk_red_clk_$quad"}]
    dict set chain_clocks [expr {2 * $quad + 1}] core_clk
  }
  dict for {chain clock} $chain_clocks {
    set scan_out [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -max 500 $scan_out
    set_output_delay {*}[at_mean_arrival $clock] -min 0 $scan_out
  }

  # register port and core crossings
  # the request level, the done level, the interrupt and the core reset cross through two-flop synchronizers,
  # and the address, data and read data are held from one level change to the next; one core period keeps
  # each held field ahead of the synchronized level that qualifies it
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

  # core to link crossings at the partition pins
  # the lock count and fail limit are static settings, written only while the link is held in reset, and the
  # synchronized core reset is released through the partition's link reset synchronizer; each bit enters a
  # synchronizer on the link tree, so the bound keeps it within one core period of its register
  set link_inputs [get_pins {u_quad*/cfg_lock_count[*] u_quad*/cfg_fail_limit[*] u_quad*/core_rst_sync_n}]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $link_inputs
  set_false_path -hold -from [get_clocks core_clk] -to $link_inputs
}
