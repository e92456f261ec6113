source $::env(TOP_FLOW_DIR)/checks.tcl
source $::env(TOP_FLOW_DIR)/clocks.tcl
source flow/scenes.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(OUTPUT_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
read_scenes
find_groups
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# hold at both corners, as sign-off judges it: the register port's inputs in shift lost 29 ps at SS
# between the global route's estimate and the routed wires, and left -2.6 ps that a round judged at FF
# alone did not see (layout 24)
proc worst_hold {} {
  tcl::mathfunc::min {*}[concat {*}[lmap mode $::env(MODES) {
    list [worst_slack -min -scene ${mode}_slow] [worst_slack -min -scene ${mode}_fast]
  }]]
}

proc slow_setup {} {
  tcl::mathfunc::min {*}[lmap mode $::env(MODES) {worst_slack -max -scene ${mode}_slow}]
}

# hold on extracted wires: the global route's estimate is slower than the drawn wires on the short PHY
# input nets, which lost their 15 ps margin between global route and extraction (layout 7). A repair on
# extracted wires reached its 10 ps, and routing its buffers left 1.8 (layout 11), so each round is judged
# again on the routed wires
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
set report [report_stage routed]
set violations 0
# setup too: the register tree's own skew can leave a long compare in the register unit a few ps short
# on the routed wires (layout 15, -7.8 ps), so a round also repairs setup when it is under its target
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
for {set round 1} {$round <= $::env(ECO_ROUNDS) && ([worst_hold] < $hold_target || [slow_setup] < $setup_target)} \
  {incr round} {
  if {[slow_setup] < $setup_target} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  repair_timing -hold -hold_margin [expr {$::env(ECO_HOLD_MARGIN) + ($round - 1) * $::env(ECO_HOLD_STEP)}]
  detailed_placement
  check_placement -verbose

  # only the nets whose pins were added or moved lose their wires; the router keeps every sound wire
  global_route -verbose
  detailed_route -output_drc $::env(OUTPUT_DIR)/eco_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
  lappend report {*}[report_stage eco_$round]
  lappend report "eco round $round route violations $violations"
}
set file [open $::env(OUTPUT_DIR)/eco_timing.txt w]
puts $file [join $report \n]
close $file

check_macros
check_supplies
write_db $::env(OUTPUT_DIR)/eco.odb
