# lrm_quad: the lane-group partition of Salalah-LRM, placed four times at the top

kind = "block"
kit = "asap7"
cells = 44000                  # a ceiling: twice the estimate of 22,000 for four lanes

[limits]
ir_drop_pct = 1.0              # the partition's share of the 2.5% per rail; the top has 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_32x46 = 1.0

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["full", "reduced"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lnk_full_clk"
modes = ["full"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lnk_red_clk"
modes = ["reduced"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY lanes: 40% of the active link period. The PHY launches each word on its
# own clock, which enters beside the word at the partition's pins, so the delay
# counts from the clock at the pin, as the top and flat timing see it: a word
# may change at the clock edge at the pin, before the edge reaches any flop

[[timing.port]]
name = "phy_*"
modes = ["full", "reduced"]
input_pct = [0, 40]
against = "pin"

# outline at RTL freeze: the 2:1 die that 54% utilization gives the frozen
# netlist is 89.64 x 44.82 um (4,018 um2); the budget keeps 2% for changes
# that a report or a failing test calls for

[[goal]]
figure = "die_area_um2"
max = 4100
