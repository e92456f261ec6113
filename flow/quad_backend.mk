include tools/backend.mk

# port buffers, clock trees, repair margins and fill
QUAD_PORT_BUFFER := BUFx2_ASAP7_75t_R
QUAD_MUX_INPUT_BUFFER := BUFx6f_ASAP7_75t_R
QUAD_MUX_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
QUAD_MUX_INPUT_PAIR := INVx4_ASAP7_75t_SL
QUAD_GATE_DRIVER_PAIR := INVx4_ASAP7_75t_SL
QUAD_MUX_FLOP_BUFFER := BUFx2_ASAP7_75t_R
# no skew on purpose: a useful-skew link tree came out a level deeper, about
# 48 ps later, which the shift mode's balance against the core tree pays in hold
QUAD_CLOCK_SKEW := 0
QUAD_MACRO_CLOCK_BUFFER := BUFx16f_ASAP7_75t_R
QUAD_CORE_INSERTION := 140
QUAD_CORE_DELAY_BUFFER := BUFx6f_ASAP7_75t_R
QUAD_CORE_DELAY_STEP := 15
QUAD_SETUP_MARGIN := 20
# hold is repaired at the global route alone; sign-off read the partition's hold 4 ps under the flow's, and
# flat timing reads a partition's hold 4 to 6 ps worse than its own, so 15 ps of margin covers both
QUAD_HOLD_MARGIN := 15
QUAD_FILL_CELLS := $(foreach vt,$(VT_TAGS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# views at each corner; the macro has a typical view only, which serves all three
QUAD_CORNERS := SS TT FF
QUAD_MACRO_LIBS := $(foreach macro,$(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
quad_corner_libs_SS := $(SLOW_LIB_FILES) $(QUAD_MACRO_LIBS)
quad_corner_libs_TT := $(TYPICAL_LIB_FILES) $(QUAD_MACRO_LIBS)
quad_corner_libs_FF := $(FAST_LIB_FILES) $(QUAD_MACRO_LIBS)
QUAD_VIEWS := $(foreach corner,$(QUAD_CORNERS),$(QUAD_DIR)/$(QUAD_TOP)_$(corner).lib)

quad_backend_env = $(quad_env) FAST_LIB_FILES="$(quad_corner_libs_FF)" MODES="$(MODES)" DONT_USE='$(DONT_USE)' \
  EXTRACTION_RULES=$(EXTRACTION_RULES)
quad_backend_settings = $(QUAD_PORT_BUFFER) $(QUAD_MUX_INPUT_BUFFER) $(QUAD_MUX_ROOT_BUFFER) $(QUAD_MUX_INPUT_PAIR) $(QUAD_GATE_DRIVER_PAIR) $(QUAD_MUX_FLOP_BUFFER) $(QUAD_CLOCK_SKEW) $(QUAD_MACRO_CLOCK_BUFFER) \
  $(QUAD_CORE_INSERTION) $(QUAD_CORE_DELAY_BUFFER) $(QUAD_CORE_DELAY_STEP) $(QUAD_SETUP_MARGIN) $(QUAD_HOLD_MARGIN) '$(DONT_USE)'

.PHONY: cts-quad route-quad finish-quad gds-quad abstract-quad backend-quad timing-quad signoff-quad picture-quad

backend-quad: gds-quad abstract-quad

# clock trees and repair in every mode
cts-quad: $(QUAD_DIR)/cts.odb

$(QUAD_DIR)/cts.stamp: $(QUAD_DIR)/placed.def FORCE
	$(call stamp,$(QUAD_DIR)/placed.odb $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/cts.tcl flow/scenes.tcl flow/checks.tcl flow/pairs.tcl,$(quad_backend_settings))

$(QUAD_DIR)/cts.odb: $(QUAD_DIR)/cts.stamp
	$(quad_backend_env) PORT_BUFFER=$(QUAD_PORT_BUFFER) MUX_INPUT_BUFFER=$(QUAD_MUX_INPUT_BUFFER) MUX_ROOT_BUFFER=$(QUAD_MUX_ROOT_BUFFER) \
	  MUX_INPUT_PAIR=$(QUAD_MUX_INPUT_PAIR) GATE_DRIVER_PAIR=$(QUAD_GATE_DRIVER_PAIR) MUX_FLOP_BUFFER=$(QUAD_MUX_FLOP_BUFFER) \
	  CLOCK_SKEW=$(QUAD_CLOCK_SKEW) MACRO_CLOCK_BUFFER=$(QUAD_MACRO_CLOCK_BUFFER) \
	  CORE_INSERTION=$(QUAD_CORE_INSERTION) CORE_DELAY_BUFFER=$(QUAD_CORE_DELAY_BUFFER) CORE_DELAY_STEP=$(QUAD_CORE_DELAY_STEP) \
	  SETUP_MARGIN=$(QUAD_SETUP_MARGIN) HOLD_MARGIN=$(QUAD_HOLD_MARGIN) MODE=full \
	  $(run_backend) -log $(QUAD_DIR)/cts.log flow/cts.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/cts.log)

# global route, judged and repaired, then detailed route
route-quad: $(QUAD_DIR)/route.odb

$(QUAD_DIR)/route.stamp: $(QUAD_DIR)/cts.odb FORCE
	$(call stamp,$< $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/route.tcl flow/scenes.tcl,$(quad_backend_settings))

$(QUAD_DIR)/route.odb: $(QUAD_DIR)/route.stamp
	$(quad_backend_env) SETUP_MARGIN=$(QUAD_SETUP_MARGIN) HOLD_MARGIN=$(QUAD_HOLD_MARGIN) \
	  $(run_backend) -log $(QUAD_DIR)/route.log flow/route.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/route.log)

# fill, final database, DEF and netlist, timing on extracted wires
finish-quad: $(QUAD_DIR)/final.def

$(QUAD_DIR)/finish.stamp: $(QUAD_DIR)/route.odb FORCE
	$(call stamp,$< $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/finish.tcl flow/scenes.tcl,'$(QUAD_FILL_CELLS)')

$(QUAD_DIR)/final.def: $(QUAD_DIR)/finish.stamp
	$(quad_backend_env) FILL_CELLS='$(QUAD_FILL_CELLS)' $(run_backend) -log $(QUAD_DIR)/finish.log flow/finish.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/finish.log)

# the layout merged with the cells' own
gds-quad: $(QUAD_DIR)/$(QUAD_TOP).gds

$(QUAD_DIR)/gds.stamp: $(QUAD_DIR)/final.def FORCE
	$(call stamp,$< flow/gds.py,$(CELL_GDS_FILES) $(STREAM_TECH))

$(QUAD_DIR)/$(QUAD_TOP).gds: $(QUAD_DIR)/gds.stamp
	$(run_stream) flow/gds.py -rd tech=$(STREAM_TECH) -rd lefs="$(QUAD_LEFS)" -rd design=$(QUAD_DIR)/final.def \
	  -rd cells="$(CELL_GDS_FILES)" -rd allow_empty='fake.*' -rd output=$@ > $(QUAD_DIR)/gds.log 2>&1 \
	  || { tail -5 $(QUAD_DIR)/gds.log; exit 1; }

# abstract and timing views: a session for each corner, a view for each mode,
# and the sign-off view with the arcs of all three
abstract-quad: $(QUAD_DIR)/$(QUAD_TOP).lef $(QUAD_VIEWS)

.SECONDARY: $(foreach corner,$(QUAD_CORNERS),$(QUAD_DIR)/abstract_$(corner).stamp)

$(QUAD_DIR)/abstract_%.stamp: $(QUAD_DIR)/final.def FORCE
	$(call stamp,$(QUAD_DIR)/final.odb $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/abstract.tcl flow/merge_views.py,$(quad_corner_libs_$*))

$(QUAD_DIR)/$(QUAD_TOP)_%.lib: $(QUAD_DIR)/abstract_%.stamp
	$(quad_env) CORNER=$* CORNER_LIB_FILES="$(quad_corner_libs_$*)" MODES="$(MODES)" EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  WRITE_LEF=$(if $(filter SS,$*),1,0) $(run_backend) -log $(QUAD_DIR)/abstract_$*.log flow/abstract.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/abstract_$*.log)
	$(run_python) flow/merge_views.py --name $(QUAD_TOP)_$* --output $@ \
	  $(foreach mode,$(MODES),$(QUAD_DIR)/$(QUAD_TOP)_$(mode)_$*.lib)

$(QUAD_DIR)/$(QUAD_TOP).lef: $(QUAD_DIR)/$(QUAD_TOP)_SS.lib

# sign-off: timing between layouts, and the whole run; name each run's folder
QUAD_TIMING_RUN ?= quad_timing
QUAD_SIGNOFF_RUN ?= quad_full

timing-quad: $(QUAD_DIR)/$(QUAD_TOP).gds
	$(run_backend_signoff) signoff/lrm_quad.toml --only slack,electrical,clocks --out $(BUILD)/signoff/$(QUAD_TIMING_RUN)

signoff-quad: backend-quad
	$(run_backend_signoff) signoff/lrm_quad.toml --out $(BUILD)/signoff/$(QUAD_SIGNOFF_RUN) $(SIGNOFF_FLAGS)

# a picture of the routed partition, drawn as the top's
picture-quad: $(QUAD_DIR)/routed.png

$(QUAD_DIR)/routed.png: $(QUAD_DIR)/final.def flow/top/routed_picture.tcl
	$(quad_env) DEF_FILE=$< IMAGE=$@ $(run_picture) flow/top/routed_picture.tcl > $(QUAD_DIR)/routed_picture.log 2>&1
