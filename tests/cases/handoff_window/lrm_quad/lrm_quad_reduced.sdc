# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# the clock trees are built in the layout, so every clock is propagated
set_propagated_clock [all_clocks]

# scan_clk is stopped outside shift
set_case_analysis 0 [get_ports scan_clk]

# ports
set_input_delay -clock core_clk -max 600 [get_ports d]
set_input_delay -clock core_clk -min 0 [get_ports d]
set_output_delay -clock core_clk -max 600 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]
