source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]

# the parent brings core_clk later than scan_clk by the window of the corner
source tests/cases/handoff_window/window.tcl
set corner [expr {[info exists ::env(SIGNOFF_CORNER)] ? $::env(SIGNOFF_CORNER) : $::env(CORNER)}]
lassign [dict get $shift_core_window $corner] earliest latest
set_clock_latency -source [expr {($earliest + $latest) / 2.0}] [get_clocks core_clk]
