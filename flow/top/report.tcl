source $::env(TOP_FLOW_DIR)/checks.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_endpoints

# cells by threshold, without taps, endcaps, ties and macros
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set mode $::env(MODE)
set report $::env(OUTPUT_DIR)/timing_$mode.txt
set file [open $report w]
puts $file "mode $mode"
puts $file [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $file [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $file [format "hold_wns_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
foreach clock [all_clocks] {
  puts $file [format "period_ps %s %.0f" [get_name $clock] [get_property $clock period]]
}
puts $file "cells $cells"
puts $file [format "slvt_share %.3f" [expr {double($slvt) / $cells}]]
close $file

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 1 >> $report
