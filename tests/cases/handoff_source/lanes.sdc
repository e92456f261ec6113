# lanes, each against the mean arrival of the clock
foreach lane {0 1} {
  set_input_delay {*}[at_mean_arrival $clock] -max [expr {0.4 * $period}] [get_ports "phy_rx_data\[$lane\]"]
}
