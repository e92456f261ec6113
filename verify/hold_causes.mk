# hold buffers of the final layouts, each assigned to the endpoint whose hold it repairs; the layout's own
# build folder and constraints may be another clone's, and the wires come from its sign-off run or, where that
# run is missing, from an extraction as in the final stage
HOLD_CAUSES_LAYOUT ?= $(BUILD)
HOLD_CAUSES_SDC_DIR ?= sdc
HOLD_CAUSES_WIRES ?= spef
HOLD_CAUSES_DIR ?= $(BUILD)/hold_causes
HOLD_CAUSES_BASELINE ?=

hold_causes_quad = $(HOLD_CAUSES_LAYOUT)/quad
hold_causes_top = $(HOLD_CAUSES_LAYOUT)/top
hold_causes_parasitics = $(HOLD_CAUSES_LAYOUT)/signoff/$(1)/parasitics
hold_causes_macro_libs = $(foreach macro,$(1),$(MACRO_LIB_DIR)/$(macro).lib)

ifeq ($(HOLD_CAUSES_WIRES),spef)
hold_causes_wires = SLOW_SPEF=$(call hold_causes_parasitics,$(1))/SS.spef FAST_SPEF=$(call hold_causes_parasitics,$(1))/FF.spef
else ifeq ($(HOLD_CAUSES_WIRES),extracted)
hold_causes_wires = SLOW_SPEF= FAST_SPEF=
else
hold_causes_wires = $(error HOLD_CAUSES_WIRES is spef or extracted, not '$(HOLD_CAUSES_WIRES)')
endif

hold_causes_env = MODES="$(MODES)" PARTITIONS="$(TOP_BLOCKS)" EXTRACTION_RULES=$(EXTRACTION_RULES)

hold_causes_quad_env = $(hold_causes_env) $(call hold_causes_wires,$(QUAD_SIGNOFF_RUN)) \
  LIB_FILES="$(SLOW_LIB_FILES) $(call hold_causes_macro_libs,$(QUAD_MACROS))" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call hold_causes_macro_libs,$(QUAD_MACROS))" \
  SDC_FILE=$(HOLD_CAUSES_SDC_DIR)/$(QUAD_TOP).sdc LAYOUT_ODB=$(hold_causes_quad)/final.odb \
  WRAPPERS_FILE=$(hold_causes_quad)/wrappers.txt \
  CAUSES_CSV=$(HOLD_CAUSES_DIR)/quad.csv CAUSES_PATHS=$(HOLD_CAUSES_DIR)/quad_paths.txt

# the top reads the partition's sign-off views of each corner, as its own backend stages do
hold_causes_top_env = $(hold_causes_env) $(call hold_causes_wires,$(TOP_SIGNOFF_RUN)) \
  LIB_FILES="$(SLOW_LIB_FILES) $(call hold_causes_macro_libs,$(TOP_MACROS)) $(hold_causes_quad)/$(QUAD_TOP)_SS.lib" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(call hold_causes_macro_libs,$(TOP_MACROS)) $(hold_causes_quad)/$(QUAD_TOP)_FF.lib" \
  SDC_FILE=$(HOLD_CAUSES_SDC_DIR)/$(TOP_TOP).sdc LAYOUT_ODB=$(hold_causes_top)/final.odb \
  WRAPPERS_FILE=$(hold_causes_top)/wrappers.txt \
  CAUSES_CSV=$(HOLD_CAUSES_DIR)/top.csv CAUSES_PATHS=$(HOLD_CAUSES_DIR)/top_paths.txt

.PHONY: hold-causes

hold-causes:
	@mkdir -p $(HOLD_CAUSES_DIR)
	rm -f $(addprefix $(HOLD_CAUSES_DIR)/,quad.csv top.csv summary.rst)
	$(hold_causes_quad_env) $(run_layout) -log $(HOLD_CAUSES_DIR)/quad.log runs/hold_causes/classify.tcl > /dev/null \
	  || { tail -3 $(HOLD_CAUSES_DIR)/quad.log; exit 1; }
	! $(call unmatched_layout,$(HOLD_CAUSES_DIR)/quad.log)
	$(hold_causes_top_env) $(run_layout) -log $(HOLD_CAUSES_DIR)/top.log runs/hold_causes/classify.tcl > /dev/null \
	  || { tail -3 $(HOLD_CAUSES_DIR)/top.log; exit 1; }
	! $(call unmatched_layout,$(HOLD_CAUSES_DIR)/top.log)
	$(run_python) runs/hold_causes/summary.py --dir $(HOLD_CAUSES_DIR) --wires $(HOLD_CAUSES_WIRES) \
	  $(if $(HOLD_CAUSES_BASELINE),--baseline $(HOLD_CAUSES_BASELINE)) > $(HOLD_CAUSES_DIR)/summary.rst
