include tools/backend.mk

# clock cells, SLVT throughout: RVT at SS took 270 ps below each branch root alone
TOP_ROOT_BUFFER := BUFx4f_ASAP7_75t_SL
TOP_MUX_FLOP_BUFFER := BUFx4f_ASAP7_75t_SL
TOP_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
TOP_TREE_BUFFERS := BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
TOP_MACRO_CLOCK_BUFFER := BUFx16f_ASAP7_75t_SL
TOP_DELAY_BUFFER := BUFx4f_ASAP7_75t_SL

# the clock paths from the ports to the muxes in pairs of equal inverters, each placed as a buffer first
TOP_MUX_INPUT_PAIR := INVx8_ASAP7_75t_SL
TOP_SCAN_TRUNK_PAIR := INVx8_ASAP7_75t_SL
TOP_SCAN_DELAY_PAIR := INVx2_ASAP7_75t_SL
TOP_GATE_DRIVER_PAIR := INVx2_ASAP7_75t_SL
TOP_DELAY_STEP := 12
TOP_REPEATER_STEP := 90
TOP_CLOCK_SKEW := 50

# latency aims at SS: the partitions' core pins early by their own tree (121 to 136 ps, quad_full). They are
# set on the tree stage's wire estimate, which the extracted layout reads about 10% lower (layout 5: partition
# pins 304 to 272 ps, registers 384 to 348), and hold the partitions' flops within the 100 ps that the
# hierarchy may spread. The registers' earliest sink read 298 ps in flat timing for an aim of 355 (layout 10).
# The output stream's registers are aimed after the registers, since their port budgets count from the
# registers' mean arrival: aimed 35 ps ahead of it, they landed 7.6 ps ahead at FF and took 594 hold buffers
# on out_data (layout 24); aimed 15 ps after, they landed 28 ps after at SS and 351.5 ps at the latest, over
# the 350 ps limit (trial top_outline_5). On the lower outline the partition pins read 5.8 ps later for the
# same aim (252.3 against 246.6 ps at SS), which put partition flops at 384.8 ps, over the window's 380.
TOP_PORT_LATENCY := 355
TOP_PARTITION_LATENCY := 278
TOP_REGISTER_LATENCY := 360

# in shift the partition's link tree is 100 ps longer than its core tree at SS (73 at TT, 58 at FF); the scan
# pins are aimed ahead of the core pins on the tree stage's estimate, which the extracted layout 21 read 15%
# lower (66 ps at SS for an aim of 85), and the shift window of the partition's constraints holds that offset
# with the spread of the derates on the two routes, which flat timing measures at SS and FF
TOP_PARTITION_TREE_GAP := 100

# repair margins, routing and fill; sign-off's extraction read a scan enable net that the flow's own had at
# the limit 19% over it (layout 4)
TOP_SETUP_MARGIN := 20
# hold margins from the measured differences: the global route's estimate read the routed layouts within
# 2 ps (layouts 21 to 24), and sign-off's extraction read hold up to 8.8 ps under the flow's (trial
# top_outline_3, shift at FF, paths into the table and register units; median 0.4 ps), which also covers
# the 2.7 ps by which flat timing read the top under the top timed alone (layout 24); the stages on routed
# wires keep the second
TOP_HOLD_MARGIN := 11
TOP_SLEW_MARGIN := 20
TOP_ECO_HOLD_MARGIN := 9
TOP_ECO_HOLD_STEP := 2
TOP_ECO_HOLD_TARGET := 8
TOP_ECO_ROUNDS := 3
TOP_ECO_SETUP_MARGIN := 15
TOP_ECO_SETUP_TARGET := 5
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M6
TOP_FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# views at the fast corner: the kit's cells, the memories' typical view and the partition's fast view
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
TOP_FAST_LIBS := $(FAST_LIB_FILES) $(TOP_MACRO_LIBS) $(QUAD_DIR)/$(TOP_BLOCKS)_FF.lib
TOP_BLOCK_GDS := $(QUAD_DIR)/$(TOP_BLOCKS).gds

top_backend_env = $(top_env) FAST_LIB_FILES="$(TOP_FAST_LIBS)" MODES="$(MODES)" EXTRACTION_RULES=$(EXTRACTION_RULES) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SLEW_MARGIN=$(TOP_SLEW_MARGIN)
top_backend_settings = $(TOP_ROOT_BUFFER) $(TOP_MUX_FLOP_BUFFER) $(TOP_MUX_INPUT_PAIR) $(TOP_SCAN_TRUNK_PAIR) $(TOP_SCAN_DELAY_PAIR) $(TOP_GATE_DRIVER_PAIR) $(TOP_TRUNK_BUFFER) '$(TOP_TREE_BUFFERS)' $(TOP_MACRO_CLOCK_BUFFER) \
  $(TOP_CLOCK_SKEW) $(TOP_PARTITION_LATENCY) $(TOP_REGISTER_LATENCY) $(TOP_PORT_LATENCY) $(TOP_DELAY_BUFFER) $(TOP_DELAY_STEP) $(TOP_REPEATER_STEP) \
  $(TOP_PARTITION_TREE_GAP) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_SLEW_MARGIN) '$(DONT_USE)' $(TOP_FAST_LIBS)

.PHONY: cts-top groute-top route-top eco-top inputs-top finish-top gds-top backend-top timing-top signoff-top

backend-top: gds-top $(TOP_DIR)/congestion.png $(TOP_DIR)/routed.png

# clock trees, the scan clock's distribution, and repair in every mode
cts-top: $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.def FORCE
	$(call stamp,$(TOP_DIR)/placed.odb $(TOP_SDC) $(addprefix $(TOP_FLOW)/,cts.tcl clocks.tcl checks.tcl) flow/scenes.tcl \
	  flow/checks.tcl flow/pairs.tcl,$(top_backend_settings))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(top_backend_env) ROOT_BUFFER=$(TOP_ROOT_BUFFER) MUX_FLOP_BUFFER=$(TOP_MUX_FLOP_BUFFER) MUX_INPUT_PAIR=$(TOP_MUX_INPUT_PAIR) \
	  SCAN_TRUNK_PAIR=$(TOP_SCAN_TRUNK_PAIR) SCAN_DELAY_PAIR=$(TOP_SCAN_DELAY_PAIR) GATE_DRIVER_PAIR=$(TOP_GATE_DRIVER_PAIR) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TREE_BUFFERS='$(TOP_TREE_BUFFERS)' \
	  MACRO_CLOCK_BUFFER=$(TOP_MACRO_CLOCK_BUFFER) \
	  CLOCK_SKEW=$(TOP_CLOCK_SKEW) PARTITION_LATENCY=$(TOP_PARTITION_LATENCY) REGISTER_LATENCY=$(TOP_REGISTER_LATENCY) \
	  PORT_LATENCY=$(TOP_PORT_LATENCY) DELAY_BUFFER=$(TOP_DELAY_BUFFER) DELAY_STEP=$(TOP_DELAY_STEP) \
	  REPEATER_STEP=$(TOP_REPEATER_STEP) PARTITION_TREE_GAP=$(TOP_PARTITION_TREE_GAP) MODE=full \
	  $(run_backend) -log $(TOP_DIR)/cts.log $(TOP_FLOW)/cts.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/cts.log)

# global route, judged for overflow with a picture of its congestion before the wires are drawn
groute-top: $(TOP_DIR)/groute.odb $(TOP_DIR)/congestion.png

$(TOP_DIR)/groute.stamp: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(addprefix $(TOP_FLOW)/,groute.tcl clocks.tcl checks.tcl) flow/scenes.tcl,$(top_backend_settings) \
	  $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.stamp
	$(top_backend_env) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) MODE=full \
	  $(run_backend) -log $(TOP_DIR)/groute.log $(TOP_FLOW)/groute.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/groute.log)

$(TOP_DIR)/congestion.png: $(TOP_DIR)/groute.odb $(TOP_FLOW)/congestion.tcl $(TOP_FLOW)/heatmap.py
	$(top_env) DEF_FILE=$(TOP_DIR)/groute.def SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) MAP=$(TOP_DIR)/congestion.csv \
	  $(run_window) $(TOP_FLOW)/congestion.tcl > $(TOP_DIR)/congestion.log 2>&1
	$(run_python) $(TOP_FLOW)/heatmap.py --map $(TOP_DIR)/congestion.csv --output $@ >> $(TOP_DIR)/congestion.log

# detailed route
route-top: $(TOP_DIR)/route.odb

$(TOP_DIR)/route.stamp: $(TOP_DIR)/groute.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/route.tcl flow/scenes.tcl,$(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(top_backend_env) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) MODE=full \
	  $(run_backend) -log $(TOP_DIR)/route.log $(TOP_FLOW)/route.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/route.log)

# hold, and setup where it is short, repaired on the extracted wires of the routed database, and the
# changed nets routed again
eco-top: $(TOP_DIR)/eco.odb

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(addprefix $(TOP_FLOW)/,eco.tcl clocks.tcl checks.tcl) flow/scenes.tcl,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_HOLD_STEP) $(TOP_ECO_HOLD_TARGET) $(TOP_ECO_ROUNDS) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_TARGET) \
	  $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) '$(DONT_USE)' $(TOP_FAST_LIBS))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(top_backend_env) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_HOLD_STEP=$(TOP_ECO_HOLD_STEP) ECO_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) ECO_ROUNDS=$(TOP_ECO_ROUNDS) \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SETUP_TARGET=$(TOP_ECO_SETUP_TARGET) \
	  MODE=full $(run_backend) -log $(TOP_DIR)/eco.log $(TOP_FLOW)/eco.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/eco.log)

# the first inverter of each named clock input's pair on its pin's wire, at the given distance in um from
# the pin towards its tree position. reg_clk's pin is 96 um from the register mux. With the first inverter
# by the mux its pair gave +2.45 ps at SS and the input +0.87 ps; by the pin the pair gave -2.32 and the
# input -3.68, since the whole wire then slows the second inverter; midway -1.09 (runs top_inputs_1 and 2).
# At 68 um the pair's share offsets the mux's own gate and combine (-1.82 ps at SS): the clock switch
# simulation read -0.1 ps at SS and +1.1 at FF (run top_inputs_5)
TOP_CLOCK_INPUT_PLACES := reg_clk 68

inputs-top: $(TOP_DIR)/inputs.odb

$(TOP_DIR)/inputs.stamp: $(TOP_DIR)/recover.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(addprefix $(TOP_FLOW)/,clock_inputs.tcl clocks.tcl checks.tcl) flow/scenes.tcl,'$(TOP_CLOCK_INPUT_PLACES)' \
	  $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) '$(DONT_USE)' $(TOP_FAST_LIBS))

$(TOP_DIR)/inputs.odb: $(TOP_DIR)/inputs.stamp
	$(top_backend_env) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
	  CLOCK_INPUT_PLACES='$(TOP_CLOCK_INPUT_PLACES)' CLOCK_INPUTS_INPUT=$(TOP_DIR)/recover.odb CLOCK_INPUTS_OUTPUT=$@ \
	  MODE=full $(run_backend) -log $(TOP_DIR)/inputs.log $(TOP_FLOW)/clock_inputs.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/inputs.log)

# fill, final database, DEF and netlist, timing on extracted wires
finish-top: $(TOP_DIR)/final.def

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/inputs.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(addprefix $(TOP_FLOW)/,finish.tcl clocks.tcl checks.tcl) flow/scenes.tcl,'$(TOP_FILL_CELLS)')

$(TOP_DIR)/final.def: $(TOP_DIR)/finish.stamp
	$(top_backend_env) FILL_CELLS='$(TOP_FILL_CELLS)' $(run_backend) -log $(TOP_DIR)/finish.log $(TOP_FLOW)/finish.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/finish.log)

# the layout merged with the cells' and the partition's own
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.def FORCE
	$(call stamp,$< $(TOP_BLOCK_GDS) $(TOP_FLOW)/gds.py,$(CELL_GDS_FILES) $(STREAM_TECH))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(run_stream) $(TOP_FLOW)/gds.py -rd tech=$(STREAM_TECH) -rd lefs="$(TOP_LEFS)" -rd design=$(TOP_DIR)/final.def \
	  -rd cells="$(CELL_GDS_FILES)" -rd blocks="$(TOP_BLOCK_GDS)" -rd allow_empty='fake.*' -rd output=$@ \
	  > $(TOP_DIR)/gds.log 2>&1 || { tail -5 $(TOP_DIR)/gds.log; exit 1; }

# a picture of the routed top
$(TOP_DIR)/routed.png: $(TOP_DIR)/final.def $(TOP_FLOW)/routed_picture.tcl
	$(top_env) DEF_FILE=$(TOP_DIR)/final.def IMAGE=$@ $(run_picture) $(TOP_FLOW)/routed_picture.tcl > $(TOP_DIR)/routed_picture.log 2>&1

# sign-off: timing between layouts, and the whole run; name each run's folder
TOP_TIMING_RUN ?= top_timing
TOP_SIGNOFF_RUN ?= top_full

timing-top: $(TOP_DIR)/final.gds
	$(run_backend_signoff) signoff/salalah_lrm.toml --only slack,electrical,clocks --out $(BUILD)/signoff/$(TOP_TIMING_RUN)

signoff-top: backend-top
	$(run_backend_signoff) signoff/salalah_lrm.toml --out $(BUILD)/signoff/$(TOP_SIGNOFF_RUN) $(SIGNOFF_FLAGS)

include $(TOP_FLOW)/recover.mk
