set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
source /opt/signoff/sdc.tcl

# clock of the mode
set period [expr {$mode eq "shift" ? 10000 : 1000}]
set clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]

# clocks
create_clock -name $clock -period $period [get_ports $clock]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]

# the scan clock is stopped outside shift, and the core clock while shifting
set_case_analysis 0 [get_ports [expr {$mode eq "shift" ? "core_clk" : "scan_clk"}]]

source tests/cases/handoff_source/lanes.sdc

if {$mode ne "shift"} {
  # the settings change only while the lanes are held in reset, so one core
  # period bounds them
  set settings [get_ports {cfg_lock_count[*] cfg_fail_limit[*]}]
  set_max_delay 1000 -ignore_clock_latency -from $settings
  set_false_path -hold -from $settings
}

# link and core crossings
if {$mode eq "full"} {
  # every crossing lands in a synchronizer
  set_max_delay 1000 -from [get_clocks core_clk] -to [get_clocks lnk_full_clk]
}
