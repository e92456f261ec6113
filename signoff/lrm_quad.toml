include = "signoff/lrm_quad.limits.toml"
design = "designs/lrm_quad.json"

[files]
synth = "build/quad/synth.v"
def = "build/quad/final.def"
gds = "build/quad/lrm_quad.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# the parent's macros, for the bench that tests the partition in place

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mode]]
name = "full"
sdc = ["sdc/lrm_quad.sdc"]
vars = { MODE = "full" }

[[mode]]
name = "reduced"
sdc = ["sdc/lrm_quad.sdc"]
vars = { MODE = "reduced" }

[[mode]]
name = "shift"
sdc = ["sdc/lrm_quad.sdc"]
vars = { MODE = "shift" }

# in shift the core pin takes scan_clk through the parent's core mux; the
# constraints name it core_clk there, apart from the scan pin's, so that it can
# carry the shift window, and it keeps scan_clk's period and uncertainty

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# core side: each port has one register at the partition end, which keeps 40%
# of the core cycle, and the parent the rest

[[timing.port]]
name = "seq_*"
input_pct = [0, 60]

[[timing.port]]
name = "cfg_rate"
input_pct = [0, 60]

[[timing.port]]
name = "core_rst_sync_n"
input_pct = [0, 60]

[[timing.port]]
name = "lane_*"
output_pct = [0, 60]
load_ff = 4

[[timing.port]]
name = "sts_*"
output_pct = [0, 60]
load_ff = 4

[[timing.port]]
name = "scan_in*"
input_pct = [0, 60]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 60]
load_ff = 4

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# crossings between the link tree and core_clk

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.written_gray", "g_lane*.u_health.crc_count_gray", "g_lane*.u_health.loss_count_gray"]
reason = "Gray counts of the link tree, each bit into a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_fifo.write_active", "g_lane*.u_align.locked", "g_lane*.u_health.failed"]
reason = "levels of the link tree into two-stage synchronizers on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_lock_count", "cfg_fail_limit"]
reason = "settings written while the link is held in reset, into two-stage synchronizers on the link tree"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
reason = "test mode into the link clock mux, through a two-flop synchronizer on each functional input"

[[crossing]]
scheme = "other"
from = ["core_rst_sync_n"]
to = ["u_rate_hold.u_flop"]
reason = "the synchronized core reset is released on core_clk by the top's reset synchronizer and timed as a core input, and the rate hold flop is on core_clk, so this path is synchronous and timed; it is named below only for its crossing into the link tree"

[[crossing]]
scheme = "reset"
from = ["rst_lnk_n", "core_rst_sync_n", "u_link_reset.*"]
reason = "the partition reset is released through a reset synchronizer on the link tree, and the link side's reset through another on core_clk, so the read side leaves reset last; the raw link reset also enters the rate hold flop through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "static"
from = ["rst_por_n"]
reason = "the power-on reset clears the clock mux enables and the rate hold flop, and is released before any clock is selected, so core_clk reaches the rate hold flop only after its release"

# scan is added in layout

[[inserted]]
hold = { scan_en = 0, scan_en_core = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# the run scan on the RTL alone: on the final netlist the stitched chains shift
# chain data where the RTL clocks its logic, and the link domain's edges in
# shift show at the ports only through the words that follow

[[extra_bench]]
top = "salalah_lrm_tb"
files = ["rtl/lrm_core_reset.sv",
         "rtl/lrm_reg_port.sv",
         "rtl/lrm_csr.sv",
         "rtl/lrm_table_ram.sv",
         "rtl/lrm_tables.sv",
         "rtl/lrm_sequencer.sv",
         "rtl/lrm_xbar.sv",
         "rtl/lrm_gearbox.sv",
         "rtl/lrm_release_ram.sv",
         "rtl/lrm_release.sv",
         "rtl/salalah_lrm.sv",
         "tb/salalah_lrm_tb.sv"]
inc = ["tb"]
plusargs = ["+test=scan +seed=1", "+test=scan +seed=2"]
