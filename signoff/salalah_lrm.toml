include = "signoff/salalah_lrm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# macros

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "lrm_quad"
lef = "build/quad/lrm_quad.lef"
gds = "build/quad/lrm_quad.gds"
lib = { slow = "build/quad/lrm_quad_SS.lib", typical = "build/quad/lrm_quad_TT.lib", fast = "build/quad/lrm_quad_FF.lib" }

# modes, one layout

[[mode]]
name = "full"
sdc = ["sdc/salalah_lrm.sdc"]

[[mode]]
name = "reduced"
sdc = ["sdc/salalah_lrm.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/salalah_lrm.sdc"]

# ports that the specification leaves to the implementation

[[timing.port]]
name = "sched_sync"
modes = ["full", "reduced"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["full", "reduced"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties the scan outputs to 0"

# crossings

# into the partitions, whose synchronizers stand behind their pins and are listed in their own configuration

[[crossing]]
scheme = "static"
from = ["rst_por_n"]
to = ["u_quad*.rst_por_n"]
modes = ["full", "reduced"]
reason = "the power-on reset clears each partition's link clock mux enables and is released before any clock is selected"

[[crossing]]
scheme = "other"
from = ["rst_lnk_n_*"]
to = ["u_quad*.rst_lnk_n"]
modes = ["full", "reduced"]
reason = "each link reset goes straight to its partition, which releases it through a reset synchronizer on its link tree"

[[crossing]]
scheme = "other"
from = ["u_core_reset.quad_rst_n"]
to = ["u_quad*.core_rst_sync_n"]
modes = ["full", "reduced"]
reason = "the synchronized core reset enters the partition's link reset synchronizer, which releases the link side of the lane FIFOs"

[[crossing]]
scheme = "static"
from = ["u_csr.cfg_lock_count", "u_csr.cfg_fail_limit"]
to = ["u_quad*.cfg_lock_count", "u_quad*.cfg_fail_limit"]
modes = ["full", "reduced"]
reason = "settings written only while the links are held in reset; each bit enters a two-flop synchronizer on the partition's link tree"

[[crossing]]
scheme = "static"
from = ["test_mode"]
to = ["u_quad*.test_mode"]
modes = ["full", "reduced"]
reason = "test mode changes only while shifting and enters each partition's link clock mux through a two-flop synchronizer on every functional input"

# at the top

[[crossing]]
scheme = "synchroniser"
from = ["test_mode"]
modes = ["full", "reduced"]
reason = "test mode into the core and register clock muxes, through a two-flop synchronizer on each functional input"

[[crossing]]
scheme = "static"
from = ["rst_por_n"]
to = ["u_core_mux.*", "u_reg_mux.*"]
modes = ["full", "reduced"]
reason = "the power-on reset clears every flop of the core and register clock muxes, synchronizers, enables and pulse counts alike, and is released before any clock is selected"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["full", "reduced"]
reason = "asynchronous resets, each released through a reset synchronizer on the clock that it clears, rst_core_n also through the register port's own on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_csr.done", "u_csr.irq"]
modes = ["full", "reduced"]
reason = "request and done levels of the four-phase register handshake and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_we", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
modes = ["full", "reduced"]
reason = "held from the request until the done level returns, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata"]
to = ["u_reg_port.reg_rdata"]
modes = ["full", "reduced"]
reason = "held from the done level until the request drops, and taken by the register port only after the synchronized done level"

# coverage

[[coverage.exclude]]
module = "lrm_release"
text = ["end else if (bypass_q) begin"]
reason = "a staged word is in its row two cycles after the gearbox made it and is read at least three cycles after, so the staging bypass never fires (protocol model pipeline, finding 13)"

[[coverage.exclude]]
module = "lrm_sequencer"
text = ["refuse_reason <= shadow_valid ? 2'd2 : 2'd1;"]
reason = "reason 1 needs the check in S - 3 before the rows land in A + 5; an accepted arm has S - 3 at A + 13 or later, and only a second sched_sync with the count above 2^23 at the arm could bring S - 3 sooner"
