# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_latency -source 70.0 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# the window's spread falls on the paths between the two trees alone
set_clock_uncertainty -hold 65.0 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 355.0 -from [get_clocks scan_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 65.0 -from [get_clocks core_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -setup 355.0 -from [get_clocks core_clk] -to [get_clocks scan_clk]

# the clock trees are built in the layout, so every clock is propagated
set_propagated_clock [all_clocks]

# ports
set_input_delay -clock scan_clk -max 6000 [get_ports d]
set_input_delay -clock scan_clk -min 0 [get_ports d]
set_output_delay -clock core_clk -max 6000 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]
