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

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_por_n"]
modes = ["full", "reduced"]
reason = "asynchronous resets, each released through a reset synchronizer on the clock that it clears; rst_por_n clears the clock mux enables"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.unit_rst_n[6]"]
modes = ["full", "reduced"]
reason = "the register port learns that the core is out of reset through a two-flop synchronizer on reg_clk"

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
