TOP_TOP := salalah_lrm
TOP_DESIGN := design.json
TOP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_SDC := sdc/salalah_lrm.sdc
TOP_MACROS := fakeram_256x128 fakeram7_128x64
TOP_BLOCKS := lrm_quad
TOP_FLOW := flow/top

# the partition's abstract and slow view once its layout exists, else an outline from its ports and a
# model from its port budgets
TOP_OUTLINE := $(TOP_DIR)/lrm_quad_outline.lef
TOP_BUDGET := $(TOP_DIR)/lrm_quad_budget.lib
TOP_BLOCK_LEF ?= $(firstword $(wildcard $(QUAD_DIR)/lrm_quad.lef) $(TOP_OUTLINE))
TOP_BLOCK_LIB ?= $(firstword $(wildcard $(QUAD_DIR)/lrm_quad_SS.lib) $(TOP_BUDGET))
TOP_LIBS := $(SLOW_LIB_FILES) $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib) $(TOP_BLOCK_LIB)
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(TOP_MACROS),$(MACRO_LEF_DIR)/$(macro).lef) $(TOP_BLOCK_LEF)

# outline of the partition until its layout gives the abstract
TOP_OUTLINE_WIDTH := 116.1
TOP_OUTLINE_HEIGHT := 58.32

# floorplan: four partitions and three channels in a row, the release buffer and output above them; the
# crossbar band between them is sized from layout 24's routing, 31.5 um for a die under 72,000 um2
TOP_HEIGHT := 178.74
TOP_EDGE_MARGIN := 5
TOP_CHANNEL := 11.34
TOP_MAX_CHANNEL := 12
TOP_RING_MARGIN := 2.7
TOP_PHY_MARGIN := 5.7
TOP_OUT_BAND := 8
TOP_RAM_PAIR_GAP := 14
TOP_WEST_BAND := 8
TOP_TABLE_GAP := 6
TOP_MACRO_HALO := 2
TOP_WEST_PINS := scan_out* scan_in* scan_en test_mode scan_clk rst_por_n sched_sync rst_core_n reg_irq reg_rdata* reg_ack \
  reg_wdata* reg_addr* reg_we reg_req rst_reg_n reg_clk

# power grid, with a third of the M7 tracks left to chip routes; the strap pairs stand 9.6 um apart, since
# at 19.2 the partitions' supply dropped 2.5% in sign-off's static analysis (layout 6), and 0.9% at 9.6 in a
# floorplan trial with each partition's 30.9 mW
TOP_M7_PITCH := 9.6

# synthesis keeps the wrappers as modules and the clock muxes' kit cells as written
TOP_WRAPPERS := lrm_sync lrm_reset_sync

# scan: the core and register trees each carry one chain, on scan_in and scan_out 8 and 9
TOP_KEEP_CELLS := u_core_mux.* u_reg_mux.*
TOP_CHAIN_ROOTS := u_core_mux.g_two.u_combine/Y u_reg_mux.g_two.u_combine/Y
TOP_CHAIN_ENABLES := u_core_mux.g_input[1].g_scan.u_scan_state/QN u_reg_mux.g_input[1].g_scan.u_scan_state/QN
TOP_CHAIN_PORTS := 8 9
# the flops that a scan load holds through its last pulses stand 8 places apart in their chain (held flops
# side by side behind an inverting link need opposite bits): the partitions' reset flops, held inactive
# through the last 5 pulses, and the stage before them, held for the last one
TOP_CHAIN_SPACED := u_core_reset.quad_rst_n* u_core_reset.stage_n*
TOP_CHAIN_SPACING := 8

# placement, with a buffer at each port but the clocks, which their trees take
TOP_DENSITY := 0.55
TOP_PORT_BUFFER := BUFx4_ASAP7_75t_R
TOP_CLOCK_PORTS := core_clk reg_clk scan_clk lnk_full_clk_* lnk_red_clk_*

top_env = DESIGN_TOP=$(TOP_TOP) SDC_FILE=$(TOP_SDC) OUTPUT_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v \
  LIB_FILES="$(TOP_LIBS)" LEF_FILES="$(TOP_LEFS)" DONT_USE='$(DONT_USE)' \
  MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R TAP_DISTANCE=25 MACRO_HALO=$(TOP_MACRO_HALO) \
  TOP_FLOW_DIR=$(TOP_FLOW) TOP_PARTITION=$(TOP_BLOCKS) TOP_RELEASE_RAM=$(word 1,$(TOP_MACROS)) \
  TOP_TABLE_RAM=$(word 2,$(TOP_MACROS)) TOP_HEIGHT=$(TOP_HEIGHT) TOP_EDGE_MARGIN=$(TOP_EDGE_MARGIN) \
  TOP_CHANNEL=$(TOP_CHANNEL) TOP_RING_MARGIN=$(TOP_RING_MARGIN) TOP_PHY_MARGIN=$(TOP_PHY_MARGIN) \
  TOP_OUT_BAND=$(TOP_OUT_BAND) TOP_RAM_PAIR_GAP=$(TOP_RAM_PAIR_GAP) TOP_WEST_BAND=$(TOP_WEST_BAND) \
  TOP_TABLE_GAP=$(TOP_TABLE_GAP) TOP_PIN_LAYER_V=M5 TOP_PIN_LAYER_H=M4 TOP_WEST_PINS="$(TOP_WEST_PINS)" \
  TOP_M7_PITCH=$(TOP_M7_PITCH)
top_scan_env = CHAIN_ROOTS='$(TOP_CHAIN_ROOTS)' CHAIN_ENABLES='$(TOP_CHAIN_ENABLES)' KEEP_CELLS='$(TOP_KEEP_CELLS)' \
  TOP_CHAIN_PORTS='$(TOP_CHAIN_PORTS)' TOP_CHAIN_SPACED='$(TOP_CHAIN_SPACED)' TOP_CHAIN_SPACING=$(TOP_CHAIN_SPACING)

-include tools/top.mk

.PHONY: top synth-top floorplan-top place-top report-top check-top early-top early-top-synth clean-top

top: place-top report-top check-top

# outline abstract and budget model of the partition, from its ports
$(TOP_OUTLINE) $(TOP_BUDGET) &: $(TOP_FLOW)/quad_abstract.py $(TOP_DESIGN)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(SLOW_LIB_FILES) $(MACRO_LIB_DIR)/fakeregfile_32x46.lib; \
	  read_slang --top $(TOP_BLOCKS) $(TOP_FILES); write_json $(TOP_DIR)/lrm_quad_ports.json"
	python3 $< --ports $(TOP_DIR)/lrm_quad_ports.json --width $(TOP_OUTLINE_WIDTH) --height $(TOP_OUTLINE_HEIGHT) \
	  --out $(TOP_OUTLINE) --liberty $(TOP_BUDGET)

# synthesis, the partition kept as an instance
synth-top: $(TOP_DIR)/synth.v

# the partition's views come from its own flow; the top only reads them, and makes the outline and budget
# model alone
$(TOP_DIR)/synth.stamp: $(filter $(TOP_OUTLINE) $(TOP_BUDGET),$(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB)) FORCE
	$(call stamp,$(TOP_FILES) $(TOP_SDC) $(TOP_BLOCK_LEF) $(TOP_BLOCK_LIB) tools/synth.tcl tools/flow.mk tools/top.mk,'$(DONT_USE)' $(SYNTH_EFFORT) $(TOP_LIBS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(top_env) DESIGN_FILES="$(TOP_SYNTH_SOURCES)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  KEEP_MODULES="$(TOP_WRAPPERS)" KEEP_CELLS="$(TOP_KEEP_CELLS)" \
	  $(run_synthesis) > $(TOP_DIR)/synth.log 2>&1 || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	! $(call unmatched_synthesis,$(TOP_DIR)/synth.log)

# floorplan, pins, taps, power grid and the M7 reservation, then the scan flops
floorplan-top: $(TOP_DIR)/scan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	$(call stamp,$< $(TOP_BLOCK_LEF) $(TOP_SDC) flow/checks.tcl $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl),$(TOP_HEIGHT) \
	  $(TOP_EDGE_MARGIN) $(TOP_CHANNEL) $(TOP_RING_MARGIN) $(TOP_PHY_MARGIN) $(TOP_OUT_BAND) $(TOP_RAM_PAIR_GAP) \
	  $(TOP_WEST_BAND) $(TOP_TABLE_GAP) $(TOP_MACRO_HALO) '$(TOP_WEST_PINS)' $(TOP_M7_PITCH))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(top_env) MODE=full $(run_layout) -log $(TOP_DIR)/floorplan.log $(TOP_FLOW)/floorplan.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/scan.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(TOP_DIR)/wrappers.txt flow/scan_swap.tcl,'$(TOP_CHAIN_ROOTS)' '$(TOP_CHAIN_ENABLES)' '$(TOP_KEEP_CELLS)')

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.stamp
	$(top_env) $(top_scan_env) MODE=full $(run_layout) -log $(TOP_DIR)/scan.log flow/scan_swap.tcl > /dev/null

# global placement, scan chains by location, detailed placement
place-top: $(TOP_DIR)/placed.def

$(TOP_DIR)/global.stamp: $(TOP_DIR)/scan.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_stitch.tcl,$(TOP_DENSITY) '$(DONT_USE)' \
	  '$(TOP_CHAIN_PORTS)' $(TOP_PORT_BUFFER) '$(TOP_CLOCK_PORTS)' '$(TOP_CHAIN_SPACED)' $(TOP_CHAIN_SPACING))

$(TOP_DIR)/global.odb: $(TOP_DIR)/global.stamp
	$(top_env) $(top_scan_env) MODE=full PLACE_DENSITY=$(TOP_DENSITY) PORT_BUFFER=$(TOP_PORT_BUFFER) \
	  TOP_CLOCK_PORTS='$(TOP_CLOCK_PORTS)' \
	  $(run_layout) -log $(TOP_DIR)/global.log $(TOP_FLOW)/global_place.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/global.log)

$(TOP_DIR)/placed.stamp: $(TOP_DIR)/global.odb FORCE
	$(call stamp,$< $(TOP_FLOW)/detail_place.tcl $(TOP_FLOW)/checks.tcl flow/checks.tcl,)

$(TOP_DIR)/placed.def: $(TOP_DIR)/placed.stamp
	$(top_env) MODE=full $(run_layout) -log $(TOP_DIR)/placed.log $(TOP_FLOW)/detail_place.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/placed.log)

# placed timing in every mode, and a picture
report-top: $(foreach mode,$(MODES),$(TOP_DIR)/timing_$(mode).txt) $(TOP_DIR)/placed.png

$(TOP_DIR)/report.stamp: $(TOP_DIR)/placed.def FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_FLOW)/report.tcl $(TOP_FLOW)/checks.tcl flow/checks.tcl,)

$(TOP_DIR)/timing_%.txt: $(TOP_DIR)/report.stamp
	$(top_env) MODE=$* $(run_layout) -log $(TOP_DIR)/report_$*.log $(TOP_FLOW)/report.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/report_$*.log)

$(TOP_DIR)/picture.stamp: $(TOP_DIR)/placed.def FORCE
	$(call stamp,$< $(TOP_FLOW)/picture.tcl,)

$(TOP_DIR)/placed.png: $(TOP_DIR)/picture.stamp
	$(top_env) DEF_FILE=$(TOP_DIR)/placed.def IMAGE=$@ $(run_picture) $(TOP_FLOW)/picture.tcl > $(TOP_DIR)/picture.log 2>&1

# floorplan figures and targets on the placed layout
check-top: $(TOP_DIR)/placed.def $(TOP_FLOW)/floorplan_check.tcl
	$(top_env) TOP_CHAIN_PORTS='$(TOP_CHAIN_PORTS)' TOP_MAX_CHANNEL=$(TOP_MAX_CHANNEL) \
	  $(run_layout) -log $(TOP_DIR)/check.log $(TOP_FLOW)/floorplan_check.tcl > /dev/null

# sign-off on the placed layout, or on the netlist alone
early-top: $(TOP_DIR)/placed.def
	$(run_signoff) signoff/salalah_lrm.toml --early $< --out $(BUILD)/signoff/top_early -j $(THREADS)

early-top-synth: $(TOP_DIR)/synth.v
	$(run_signoff) signoff/salalah_lrm.toml --early $< --out $(BUILD)/signoff/top_early_synth -j $(THREADS)

clean-top:
	rm -rf $(TOP_DIR)

-include flow/top/backend.mk
