# HANDOFF_REMAKE=0 takes the routed layouts and the partition's views as they stand, without their rules,
# for layouts whose sources have moved on; HANDOFF_SDC_COMMIT then names the commit of their constraints
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_REMAKE ?= 1
HANDOFF_SDC_COMMIT ?=
HANDOFF_QUAD_LAYOUT ?=
HANDOFF_TOP_LAYOUT ?=
HANDOFF_FACTS ?= $(HANDOFF_WORK)/$(TOP_TOP)_layout.txt
HANDOFF_CHECK_FLAGS ?=

HANDOFF_BLOCK := Salalah-LRM
HANDOFF_CORNERS := $(QUAD_CORNERS)
HANDOFF_RESERVED_LAYER := M7
SDC_HELPERS := $(SIGNOFF_DIR)/sdc.tcl

# the window in which the parent brings core_clk after scan_clk in shift differs by corner, so the partition's
# constraints of that mode come one file a corner, and the read-back holds each to its corner's window
HANDOFF_WINDOW ?= $(QUAD_SDC_WINDOW)
HANDOFF_WINDOW_MODE := shift
HANDOFF_WINDOW_CLOCKS := scan_clk core_clk

# the PHY quad as the block sees it: the top's ports of quad q and the view's pins, in the view's order
HANDOFF_PHY := phy_quad
HANDOFF_PHY_PORTS := phy{q}_rx_data=rx_data phy{q}_rx_valid=rx_valid lnk_full_clk_{q}=lnk_full_clk \
  lnk_red_clk_{q}=lnk_red_clk
HANDOFF_QUADS := 4

# the PHY view leaves out the delay that the constraints' driving cell adds at the PHY pins, so the PHY slack
# through the top's models may differ from the top's own by this much
HANDOFF_MODEL_TOLERANCE := 25

run_tcl = tclsh

handoff_quad := $(HANDOFF_DIR)/$(QUAD_TOP)
handoff_top := $(HANDOFF_DIR)/$(TOP_TOP)
handoff_phy := $(HANDOFF_DIR)/$(HANDOFF_PHY)

handoff_layouts := $(QUAD_DIR)/final.def $(QUAD_DIR)/$(QUAD_TOP).gds $(QUAD_DIR)/$(QUAD_TOP).lef $(QUAD_VIEWS) \
  $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
handoff_hold := $(if $(filter 0,$(HANDOFF_REMAKE)),$(addprefix -o ,$(handoff_layouts)))

handoff_quad_copies := $(handoff_quad)/$(QUAD_TOP).gds $(handoff_quad)/$(QUAD_TOP).lef \
  $(handoff_quad)/$(QUAD_TOP)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_quad)/$(QUAD_TOP)_$(corner).lib \
    $(foreach mode,$(MODES),$(handoff_quad)/$(QUAD_TOP)_$(mode)_$(corner).lib))
handoff_top_copies := $(handoff_top)/$(TOP_TOP).gds $(handoff_top)/$(TOP_TOP)_physical.v
handoff_quad_sdcs := $(foreach mode,$(filter-out $(HANDOFF_WINDOW_MODE),$(MODES)),$(handoff_quad)/$(QUAD_TOP)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_quad)/$(QUAD_TOP)_$(HANDOFF_WINDOW_MODE)_$(corner).sdc)
handoff_top_sdcs := $(foreach mode,$(MODES),$(handoff_top)/$(TOP_TOP)_$(mode).sdc)
handoff_top_models := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_top)/$(TOP_TOP)_$(corner).lib)
handoff_views := $(handoff_quad_copies) $(handoff_top_copies) $(handoff_quad_sdcs) $(handoff_top_sdcs) \
  $(HANDOFF_WORK)/$(QUAD_TOP)_views.done $(HANDOFF_WORK)/$(TOP_TOP)_views.done $(handoff_top)/$(TOP_TOP).lef \
  $(handoff_top_models) $(handoff_phy)/$(HANDOFF_PHY).v $(handoff_phy)/$(HANDOFF_PHY).lib

# libraries of the top's timing models at each corner, with the partition's merged view of that corner
handoff_top_libs_SS := $(SLOW_LIB_FILES) $(TOP_MACRO_LIBS) $(QUAD_DIR)/$(QUAD_TOP)_SS.lib
handoff_top_libs_TT := $(TYPICAL_LIB_FILES) $(TOP_MACRO_LIBS) $(QUAD_DIR)/$(QUAD_TOP)_TT.lib
handoff_top_libs_FF := $(FAST_LIB_FILES) $(TOP_MACRO_LIBS) $(QUAD_DIR)/$(QUAD_TOP)_FF.lib

.PHONY: handoff-views handoff-read-back

handoff-views: $(HANDOFF_DIR)/manifest.csv

# copies of the flow's own files
$(handoff_quad)/$(QUAD_TOP).gds: $(QUAD_DIR)/$(QUAD_TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_quad)/$(QUAD_TOP).lef: $(QUAD_DIR)/$(QUAD_TOP).lef
	@mkdir -p $(@D)
	cp $< $@

$(handoff_quad)/$(QUAD_TOP)_physical.v: $(QUAD_DIR)/final.def
	@mkdir -p $(@D)
	cp $(QUAD_DIR)/final.v $@

$(filter %.lib,$(handoff_quad_copies)): $(handoff_quad)/%: $(QUAD_VIEWS)
	@mkdir -p $(@D)
	cp $(QUAD_DIR)/$* $@

$(handoff_top)/$(TOP_TOP).gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(handoff_top)/$(TOP_TOP)_physical.v: $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

# the constraints that built each layout, from the work tree or from HANDOFF_SDC_COMMIT; the layout's clock
# tree stamp holds their sha256, so constraints of another commit stop here
define handoff_constraints
	@mkdir -p $(@D)
	$(if $(HANDOFF_SDC_COMMIT),git show $(HANDOFF_SDC_COMMIT):$(1) > $@.new,cp $(1) $@.new)
	@built=$$(awk '$$2 == "$(1)" {print $$1}' $(2)); given=$$(sha256sum < $@.new | cut -d ' ' -f 1); \
	  if [ "$$built" != "$$given" ]; then \
	    echo "$(1)$(if $(HANDOFF_SDC_COMMIT), of $(HANDOFF_SDC_COMMIT)) is not the file that built $(dir $(2)) ($(2))" >&2; \
	    rm $@.new; exit 1; \
	  fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/$(QUAD_TOP).sdc: $(QUAD_DIR)/final.def FORCE
	$(call handoff_constraints,$(QUAD_SDC),$(QUAD_DIR)/cts.stamp)

$(HANDOFF_WORK)/$(TOP_TOP).sdc: $(TOP_DIR)/final.def FORCE
	$(call handoff_constraints,$(TOP_SDC),$(TOP_DIR)/cts.stamp)

# the partition's constraints source the window from the work tree, so that file must be the one that built
# the layout whatever commit the constraints come from
$(HANDOFF_WORK)/$(notdir $(QUAD_SDC_WINDOW)): $(QUAD_DIR)/final.def FORCE
	$(call handoff_constraints,$(QUAD_SDC_WINDOW),$(QUAD_DIR)/cts.stamp)
	@cmp -s $(QUAD_SDC_WINDOW) $@ || \
	  { echo "the constraints source $(QUAD_SDC_WINDOW) of the work tree, which did not build $(QUAD_DIR)/" >&2; exit 1; }

# the sign-off helper's port budgets of each mode, as it answers them on the final layout at SS and FF
handoff_arrivals = LIB_FILES="$(2)" FAST_LIB_FILES="$(3)" LAYOUT=$(1)/final.odb SDC_FILE=$(4) MODES="$(MODES)" \
  SDC_HELPERS="$(SDC_HELPERS)" EXTRACTION_RULES=$(EXTRACTION_RULES) ARRIVALS=$@ \
  $(run_layout) -log $(@:.txt=.log) flow/handoff/arrivals.tcl > /dev/null

$(HANDOFF_WORK)/$(QUAD_TOP)_arrivals.stamp: $(QUAD_DIR)/final.def $(HANDOFF_WORK)/$(QUAD_TOP).sdc \
  $(HANDOFF_WORK)/$(notdir $(QUAD_SDC_WINDOW)) FORCE
	$(call stamp,$(QUAD_DIR)/final.odb $(HANDOFF_WORK)/$(QUAD_TOP).sdc $(HANDOFF_WORK)/$(notdir $(QUAD_SDC_WINDOW)) \
	  $(SDC_HELPERS) flow/handoff/arrivals.tcl,$(MODES) $(quad_corner_libs_SS) $(quad_corner_libs_FF))

$(HANDOFF_WORK)/$(QUAD_TOP)_arrivals.txt: $(HANDOFF_WORK)/$(QUAD_TOP)_arrivals.stamp
	$(call handoff_arrivals,$(QUAD_DIR),$(quad_corner_libs_SS),$(quad_corner_libs_FF),$(HANDOFF_WORK)/$(QUAD_TOP).sdc)
	! $(call unmatched_layout,$(@:.txt=.log))

$(HANDOFF_WORK)/$(TOP_TOP)_arrivals.stamp: $(TOP_DIR)/final.def $(HANDOFF_WORK)/$(TOP_TOP).sdc FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(HANDOFF_WORK)/$(TOP_TOP).sdc $(SDC_HELPERS) flow/handoff/arrivals.tcl,$(MODES) \
	  $(TOP_LIBS) $(TOP_FAST_LIBS))

$(HANDOFF_WORK)/$(TOP_TOP)_arrivals.txt: $(HANDOFF_WORK)/$(TOP_TOP)_arrivals.stamp
	$(call handoff_arrivals,$(TOP_DIR),$(TOP_LIBS),$(TOP_FAST_LIBS),$(HANDOFF_WORK)/$(TOP_TOP).sdc)
	! $(call unmatched_layout,$(@:.txt=.log))

# one constraint file a mode, or a mode and corner, standing alone
$(handoff_quad_sdcs): $(handoff_quad)/$(QUAD_TOP)_%.sdc: $(HANDOFF_WORK)/$(QUAD_TOP)_arrivals.txt \
  $(HANDOFF_WORK)/$(QUAD_TOP).sdc $(HANDOFF_WORK)/$(notdir $(QUAD_SDC_WINDOW)) flow/handoff/expand_sdc.tcl
	@mkdir -p $(@D)
	$(run_tcl) flow/handoff/expand_sdc.tcl $(HANDOFF_WORK)/$(QUAD_TOP).sdc $(firstword $(subst _, ,$*)) $< \
	  "$(SDC_HELPERS)" $@ $(word 2,$(subst _, ,$*))

$(handoff_top_sdcs): $(handoff_top)/$(TOP_TOP)_%.sdc: $(HANDOFF_WORK)/$(TOP_TOP)_arrivals.txt \
  $(HANDOFF_WORK)/$(TOP_TOP).sdc flow/handoff/expand_sdc.tcl
	@mkdir -p $(@D)
	$(run_tcl) flow/handoff/expand_sdc.tcl $(HANDOFF_WORK)/$(TOP_TOP).sdc $* $< "$(SDC_HELPERS)" $@

# netlist without physical-only cells and parasitics of each level, and for the top the facts and the
# blocked abstract that its own abstract starts from
handoff_layout_views = LAYOUT=$(1)/final.odb DESIGN_TOP=$(2) OUTPUT_DIR=$(3) WORK_DIR=$(HANDOFF_WORK) \
  EXTRACTION_RULES=$(EXTRACTION_RULES) RESERVED_LAYER=$(4) FACTS=$(5) \
  $(run_layout) -log $(HANDOFF_WORK)/$(2)_views.log flow/handoff/layout_views.tcl > /dev/null

$(HANDOFF_WORK)/$(QUAD_TOP)_views.stamp: $(QUAD_DIR)/final.def FORCE
	$(call stamp,$(QUAD_DIR)/final.odb $(EXTRACTION_RULES) flow/handoff/layout_views.tcl,)

$(HANDOFF_WORK)/$(QUAD_TOP)_views.done: $(HANDOFF_WORK)/$(QUAD_TOP)_views.stamp
	@mkdir -p $(handoff_quad)
	rm -f $(handoff_quad)/$(QUAD_TOP)_rc*.spef
	$(call handoff_layout_views,$(QUAD_DIR),$(QUAD_TOP),$(handoff_quad),,)
	touch $@

$(HANDOFF_WORK)/$(TOP_TOP)_views.stamp: $(TOP_DIR)/final.def FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(EXTRACTION_RULES) flow/handoff/layout_views.tcl,$(HANDOFF_RESERVED_LAYER))

$(HANDOFF_WORK)/$(TOP_TOP)_views.done: $(HANDOFF_WORK)/$(TOP_TOP)_views.stamp
	@mkdir -p $(handoff_top)
	rm -f $(handoff_top)/$(TOP_TOP)_rc*.spef
	$(call handoff_layout_views,$(TOP_DIR),$(TOP_TOP),$(handoff_top),$(HANDOFF_RESERVED_LAYER),$(HANDOFF_FACTS))
	touch $@

# the top's abstract: every layer in use blocked, but the reserved stripes
$(handoff_top)/$(TOP_TOP).lef: $(HANDOFF_WORK)/$(TOP_TOP)_views.done flow/handoff/open_stripes.py
	$(run_python) flow/handoff/open_stripes.py --lef $(HANDOFF_WORK)/$(TOP_TOP)_blocked.lef --facts $(HANDOFF_FACTS) \
	  --layer $(HANDOFF_RESERVED_LAYER) --output $@

# the top's timing models, a session for each corner, a view for each mode and the merged view
$(HANDOFF_WORK)/$(TOP_TOP)_model_SS.stamp $(HANDOFF_WORK)/$(TOP_TOP)_model_TT.stamp \
  $(HANDOFF_WORK)/$(TOP_TOP)_model_FF.stamp: $(HANDOFF_WORK)/$(TOP_TOP)_model_%.stamp: $(TOP_DIR)/final.def \
  $(QUAD_VIEWS) $(handoff_top_sdcs) FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(handoff_top_libs_$*) $(handoff_top_sdcs) flow/handoff/timing_model.tcl \
	  flow/merge_views.py,$(MODES))

$(handoff_top_models): $(handoff_top)/$(TOP_TOP)_%.lib: $(HANDOFF_WORK)/$(TOP_TOP)_model_%.stamp
	@mkdir -p $(@D)
	CORNER=$* CORNER_LIB_FILES="$(handoff_top_libs_$*)" LAYOUT=$(TOP_DIR)/final.odb DESIGN_TOP=$(TOP_TOP) \
	  MODES="$(MODES)" SDC_DIR=$(handoff_top) EXTRACTION_RULES=$(EXTRACTION_RULES) WORK_DIR=$(HANDOFF_WORK) \
	  OUTPUT_DIR=$(handoff_top) $(run_layout) -log $(HANDOFF_WORK)/$(TOP_TOP)_model_$*.log \
	  flow/handoff/timing_model.tcl > /dev/null
	! $(call unmatched_layout,$(HANDOFF_WORK)/$(TOP_TOP)_model_$*.log)
	$(run_python) flow/merge_views.py --name $(TOP_TOP)_$* --output $@ \
	  $(foreach mode,$(MODES),$(handoff_top)/$(TOP_TOP)_$(mode)_$*.lib)

# the PHY quad's black box and the timing of its outputs, from the top's constraints
$(handoff_phy)/$(HANDOFF_PHY).lib: $(handoff_top_sdcs) $(HANDOFF_WORK)/$(TOP_TOP)_views.done flow/handoff/phy_view.py
	@mkdir -p $(@D)
	$(run_python) flow/handoff/phy_view.py --name $(HANDOFF_PHY) --ports "$(HANDOFF_PHY_PORTS)" \
	  --quads $(HANDOFF_QUADS) --netlist $(handoff_top)/$(TOP_TOP).v --design $(TOP_TOP) --sdc $(handoff_top_sdcs) \
	  --libraries "$(SLOW_LIB_FILES)" --verilog $(handoff_phy)/$(HANDOFF_PHY).v --liberty $@

$(handoff_phy)/$(HANDOFF_PHY).v: $(handoff_phy)/$(HANDOFF_PHY).lib

# the manifest and the readme, written last
$(HANDOFF_DIR)/manifest.csv: $(handoff_views) flow/handoff/manifest.py
	$(run_python) flow/handoff/manifest.py --views $(HANDOFF_DIR) --block $(HANDOFF_BLOCK) \
	  --levels $(QUAD_TOP) $(TOP_TOP) --layouts $(QUAD_DIR)/final.def $(TOP_DIR)/final.def \
	  --layout-names "$(HANDOFF_QUAD_LAYOUT)" "$(HANDOFF_TOP_LAYOUT)" --signoff-dir $(BUILD)/signoff \
	  --phy $(HANDOFF_PHY) --modes "$(MODES)" --corners "$(HANDOFF_CORNERS)" --macros "$(QUAD_MACROS) $(TOP_MACROS)"

# the read-back of every view by the tool that consumes it
handoff-read-back:
	$(run_python) flow/handoff/check.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check \
	  --levels $(QUAD_TOP) $(TOP_TOP) --modes "$(MODES)" --corners "$(HANDOFF_CORNERS)" \
	  --layout-command "$(run_layout)" --unmatched-command "$(call unmatched_layout,{log})" \
	  --kit-libs SS="$(SLOW_LIB_FILES)" --kit-libs TT="$(TYPICAL_LIB_FILES)" --kit-libs FF="$(FAST_LIB_FILES)" \
	  --quad-macro-libs "$(QUAD_MACRO_LIBS)" --top-macro-libs "$(TOP_MACRO_LIBS)" --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	  --tech-lef $(TECH_LEF) --facts $(HANDOFF_FACTS) --reserved-layer $(HANDOFF_RESERVED_LAYER) \
	  --phy $(HANDOFF_PHY) --phy-ports "$(HANDOFF_PHY_PORTS)" --quads $(HANDOFF_QUADS) \
	  $(if $(HANDOFF_WINDOW),--window $(HANDOFF_WINDOW) --window-mode $(HANDOFF_WINDOW_MODE) \
	  --window-clocks $(HANDOFF_WINDOW_CLOCKS)) $(HANDOFF_CHECK_FLAGS)
