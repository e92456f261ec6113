# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# the clock trees are built in the layout, so every clock is propagated
set_propagated_clock [all_clocks]

# ports
set_input_delay -clock core_clk -max 600 [get_ports d]
set_input_delay -clock core_clk -min 0 [get_ports d]
set_output_delay -clock core_clk -max 600 [get_ports q]
set_output_delay -clock core_clk -min 0 [get_ports q]

# the input changes only while the flop is held, so it has no hold check
set_false_path -hold -from [get_ports d]
