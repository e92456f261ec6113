foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# openroad's own global route of the top on the flow's layers, around the M7 stripes; its heat map is
# filled only in a session with the window open
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP)
exit
