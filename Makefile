.DEFAULT_GOAL := all
BUILD := build
MODES := full reduced shift

include tools/flow.mk
include tools/verify.mk

# partition
QUAD_TOP := lrm_quad
QUAD_DIR := $(BUILD)/quad
QUAD_DESIGN := designs/lrm_quad.json
QUAD_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QUAD_DESIGN))
QUAD_SDC := sdc/lrm_quad.sdc
QUAD_SDC_WINDOW := sdc/lrm_quad_shift_window.tcl
QUAD_MACROS := fakeregfile_32x46
QUAD_WRAPPERS := lrm_sync lrm_reset_sync
QUAD_KEEP_CELLS := u_link_mux.* u_rate_hold.*
QUAD_CHAIN_ROOTS := u_link_mux.g_three.u_combine/Y core_clk
QUAD_CHAIN_ENABLES := u_link_mux.g_input[2].g_scan.u_scan_state/QN scan_en_core
QUAD_UTILIZATION := 54
QUAD_CORE_MARGIN := 1.08
QUAD_DIE := 89.64 44.82
QUAD_PLACE_DENSITY := 0.62
QUAD_SCAN_OUTPUTS := scan_out

# the parent level, filled in by flow/top/top.mk
TOP_TOP :=
TOP_DIR := $(BUILD)/top
TOP_DESIGN :=
TOP_FILES :=
TOP_SDC :=
TOP_MACROS :=
TOP_BLOCKS :=

-include flow/top/top.mk

.PHONY: verify verify-tests all synth-quad floorplan-quad global-quad place-quad report-quad equivalence-quad early-quad design-quad model clean-quad bench-quad bench-top signoff ci handoff handoff-check FORCE
FORCE:

all: place-quad

model:
	$(MAKE) -C model

# a stage runs again only when the content of its inputs changes: each stamp
# holds their hashes and is rewritten only when these differ
define stamp
	@mkdir -p "$$(readlink -m $(@D))"
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

QUAD_LIBS := $(SLOW_LIB_FILES) $(foreach macro,$(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)
QUAD_LEFS := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(QUAD_MACROS),$(MACRO_LEF_DIR)/$(macro).lef)

export THREADS PLATFORM_DIR SIGNOFF_DIR
quad_env = DESIGN_TOP=$(QUAD_TOP) SDC_FILE=$(QUAD_SDC) OUTPUT_DIR=$(QUAD_DIR) \
  LIB_FILES="$(QUAD_LIBS)" LEF_FILES="$(QUAD_LEFS)"
quad_scan_env = CHAIN_ROOTS='$(QUAD_CHAIN_ROOTS)' CHAIN_ENABLES='$(QUAD_CHAIN_ENABLES)' KEEP_CELLS='$(QUAD_KEEP_CELLS)'

# synthesis
synth-quad: $(QUAD_DIR)/synth.v

$(QUAD_DIR)/synth.stamp: FORCE
	$(call stamp,$(QUAD_FILES) $(QUAD_SDC) $(QUAD_SDC_WINDOW) tools/synth.tcl tools/flow.mk,'$(DONT_USE)' $(SYNTH_EFFORT) $(QUAD_LIBS))

$(QUAD_DIR)/synth.v: $(QUAD_DIR)/synth.stamp
	$(quad_env) DESIGN_FILES="$(QUAD_FILES)" DONT_USE='$(DONT_USE)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  KEEP_MODULES="$(QUAD_WRAPPERS)" KEEP_CELLS="$(QUAD_KEEP_CELLS)" \
	  $(run_synthesis) > $(QUAD_DIR)/synth.log 2>&1 || { tail -20 $(QUAD_DIR)/synth.log; exit 1; }
	! $(call unmatched_synthesis,$(QUAD_DIR)/synth.log)

# floorplan, taps, pins and power grid, then the scan flops
floorplan-quad: $(QUAD_DIR)/scan.odb

$(QUAD_DIR)/floorplan.stamp: $(QUAD_DIR)/synth.v FORCE
	$(call stamp,$< $(QUAD_DIR)/wrappers.txt $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/checks.tcl,$(QUAD_UTILIZATION) $(QUAD_CORE_MARGIN) '$(QUAD_DIE)')

$(QUAD_DIR)/floorplan.odb: $(QUAD_DIR)/floorplan.stamp
	$(quad_env) MODE=full NETLIST=$(QUAD_DIR)/synth.v UTILIZATION=$(QUAD_UTILIZATION) CORE_MARGIN=$(QUAD_CORE_MARGIN) DIE='$(QUAD_DIE)' \
	  $(run_layout) -log $(QUAD_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/floorplan.log)

$(QUAD_DIR)/scan.stamp: $(QUAD_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(QUAD_DIR)/wrappers.txt flow/scan_swap.tcl,'$(QUAD_CHAIN_ROOTS)' '$(QUAD_CHAIN_ENABLES)' '$(QUAD_KEEP_CELLS)')

$(QUAD_DIR)/scan.odb: $(QUAD_DIR)/scan.stamp
	$(quad_env) $(quad_scan_env) MODE=full $(run_layout) -log $(QUAD_DIR)/scan.log flow/scan_swap.tcl > /dev/null

# global placement, scan chains by location, detailed placement
global-quad: $(QUAD_DIR)/global.odb

place-quad: $(QUAD_DIR)/placed.def report-quad

$(QUAD_DIR)/global.stamp: $(QUAD_DIR)/scan.odb FORCE
	$(call stamp,$< $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl,$(QUAD_PLACE_DENSITY) '$(DONT_USE)')

$(QUAD_DIR)/global.odb: $(QUAD_DIR)/global.stamp
	$(quad_env) MODE=full PLACE_DENSITY=$(QUAD_PLACE_DENSITY) DONT_USE='$(DONT_USE)' \
	  $(run_layout) -log $(QUAD_DIR)/global.log flow/global_place.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/global.log)

$(QUAD_DIR)/placed.stamp: $(QUAD_DIR)/global.odb FORCE
	$(call stamp,$< flow/detail_place.tcl flow/checks.tcl,)

$(QUAD_DIR)/placed.def: $(QUAD_DIR)/placed.stamp
	$(quad_env) MODE=full DONT_USE='$(DONT_USE)' $(run_layout) -log $(QUAD_DIR)/placed.log flow/detail_place.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/placed.log)

# placed timing in every mode, and a picture
report-quad: $(foreach mode,$(MODES),$(QUAD_DIR)/timing_$(mode).txt) $(QUAD_DIR)/placed.png

$(QUAD_DIR)/report.stamp: $(QUAD_DIR)/placed.def FORCE
	$(call stamp,$< $(QUAD_SDC) $(QUAD_SDC_WINDOW) flow/report.tcl flow/checks.tcl,)

$(QUAD_DIR)/timing_%.txt: $(QUAD_DIR)/report.stamp
	$(quad_env) MODE=$* CORNER=SS $(run_layout) -log $(QUAD_DIR)/report_$*.log flow/report.tcl > /dev/null
	! $(call unmatched_layout,$(QUAD_DIR)/report_$*.log)

$(QUAD_DIR)/picture.stamp: $(QUAD_DIR)/placed.def FORCE
	$(call stamp,$< flow/picture.tcl,)

$(QUAD_DIR)/placed.png: $(QUAD_DIR)/picture.stamp
	$(quad_env) DEF_FILE=$(QUAD_DIR)/placed.def IMAGE=$@ $(run_picture) flow/picture.tcl > $(QUAD_DIR)/picture.log 2>&1

# equivalence of the placed netlist with the rtl
equivalence-quad: $(QUAD_DIR)/equivalence.json

QUAD_CHECK_DIR := $(shell readlink -m $(QUAD_DIR))/equivalence
QUAD_CHECK_NETLIST ?= $(QUAD_DIR)/placed.v

$(QUAD_DIR)/equivalence.stamp: $(QUAD_DIR)/placed.def FORCE
	$(call stamp,$(QUAD_FILES) $(QUAD_CHECK_NETLIST) $(QUAD_DIR)/stages/ladder.txt $(EQUIVALENCE_JOB) $(EQUIVALENCE_MUX_JOB) tools/rewire_scan_enable.py tools/flow.mk,'$(QUAD_SCAN_OUTPUTS)' $(QUAD_LIBS))

$(QUAD_DIR)/equivalence.json: $(QUAD_DIR)/equivalence.stamp
	@rm -f $@
	$(call check_equivalence,$(QUAD_CHECK_DIR),$(QUAD_TOP),$(QUAD_LIBS),$(QUAD_SCAN_OUTPUTS),$(QUAD_FILES),$(QUAD_CHECK_NETLIST),$(QUAD_DIR)/stages,$(EQUIVALENCE_JOB),\
	  u_link_mux.g_input[2].g_scan.u_scan_state/QN,scan_en_core,lrm_clock_mux,scan_en_out,$(EQUIVALENCE_MUX_JOB))
	cp $(QUAD_CHECK_DIR)/report.json $@

# sign-off on the sources and on the placed layout
design-quad:
	$(run_signoff) signoff/lrm_quad.toml --only lock,design --out $(BUILD)/signoff/quad_design

early-quad: $(QUAD_DIR)/placed.def
	$(run_signoff) signoff/lrm_quad.toml --early $< --out $(BUILD)/signoff/quad_early

clean-quad:
	rm -rf $(QUAD_DIR)

# sign-off design, bench, coverage and mutant checks; the partition is tested where
# it stands, by the top's bench
bench-quad:
	$(run_signoff) signoff/lrm_quad.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/quad_bench

bench-top:
	$(run_signoff) signoff/salalah_lrm.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/top_bench

# every level to GDS and the whole sign-off, the partition first since the
# top reads its views and its run, then the project's own measurements on the
# final layouts; each step is a make of its own, because the top chooses the
# partition's views or its budget model when its rules are read, and each runs
# after a failure of the one before
signoff:
	status=0; \
	$(MAKE) signoff-quad || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k verify || status=1; \
	exit $$status

# the project's own measurements, and their tests on damaged copies of the
# final layouts
verify: verify-layout verify-scan verify-power-up verify-clock-switch verify-timing verify-scan-enable verify-tests bench-netlist recover-check-top

verify-tests:
	$(run_python) -m pytest -q -p no:cacheprovider -m layout tests/test_layout_check.py tests/test_scan_check.py \
	  tests/test_clock_checks.py tests/test_timing_checks.py tests/test_scan_enable_checks.py

# the test command of continuous integration
ci:
	scripts/ci.sh

# the hand-off views of both levels, then their read-back by the tools that consume them; as in signoff, the
# partition's views come from a make of their own, since the top chooses them when its rules are read
handoff:
	$(if $(handoff_hold),,$(MAKE) gds-quad abstract-quad)
	$(MAKE) $(handoff_hold) handoff-views
	$(MAKE) handoff-check
	$(run_python) -m pytest -q -p no:cacheprovider -m layout tests/test_handoff.py

handoff-check: handoff-read-back

-include flow/quad_backend.mk

# the project's own measurements on the final layouts
-include $(wildcard verify/*.mk)

# the hand-off views
-include flow/handoff.mk
