# salalah_lrm: the top, with four lrm_quad partitions

kind = "block"
kit = "asap7"
cells = 34000                  # a ceiling: twice the estimate of 17,000 for the top's own cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 2.5% per rail; each partition has 1.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# clocks

[[timing.clock]]
name = "core_clk"
modes = ["full", "reduced"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lnk_full_clk*"
modes = ["full"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lnk_red_clk*"
modes = ["reduced"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = "reg_clk"
modes = ["full", "reduced"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY lanes: 40% of the active link period, counted from each quad's link
# clock at its pin, beside which the PHY launches the words

[[timing.port]]
name = "phy*"
modes = ["full", "reduced"]
input_pct = [0, 40]
against = "pin"

# output stream

[[timing.port]]
name = "out_*"
modes = ["full", "reduced"]
output_ns = [0.0, 0.5]

# register port

[[timing.port]]
name = "reg_req"
modes = ["full", "reduced"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_we"
modes = ["full", "reduced"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_addr*"
modes = ["full", "reduced"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_wdata*"
modes = ["full", "reduced"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_ack"
modes = ["full", "reduced"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_rdata*"
modes = ["full", "reduced"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "reg_irq"
modes = ["full", "reduced"]
output_ns = [0.0, 1.8]

# throughput, scaled to sixteen lanes: the workload prints FIGURE lanes and the three rates

[[goal]]
figure = "full_rate_throughput"
value = "bench_full_rate_words_per_cycle * 16 / bench_lanes"
min = 1.0

[[goal]]
figure = "degraded_throughput"
value = "bench_degraded_words_per_cycle * 16 / (bench_lanes - 1)"
min = 1.0

[[goal]]
figure = "reduced_rate_throughput"
value = "bench_reduced_rate_words_per_cycle * 16 * 8 / (bench_lanes * 5)"
min = 1.0

# outline after the top's area recovery: the width stays four partition
# widths, three channels of at most 12 um and two edge margins (402.57 um),
# and the height is at most about 178.8 um, the release macros, the partition
# row and a crossbar band sized from its routing, against 214.92 um at RTL
# freeze (86,520 um2)

[[goal]]
figure = "die_area_um2"
max = 72000
