# the top's constraints with the partitions' exceptions, for the flat view, and the partition's window of
# core_clk after scan_clk in shift
TOP_FLAT_SDC ?= sdc/salalah_lrm_flat.sdc
SHIFT_WINDOW ?= sdc/lrm_quad_shift_window.tcl

QUAD_ODB ?= $(QUAD_DIR)/final.odb
TOP_ODB ?= $(TOP_DIR)/final.odb
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP_SIGNOFF_RUN)/report.json
VERIFY_TIMING_DIR ?= $(BUILD)/verify/timing
VERIFY_TIMING_JOBS ?= 2

.PHONY: verify-timing

# two sessions side by side, one thread each
verify-timing: BACKEND_THREADS = 1
verify-timing:
	@mkdir -p $(VERIFY_TIMING_DIR)
	$(run_python) verify/timing/check_timing.py --backend "$(run_backend)" --jobs $(VERIFY_TIMING_JOBS) \
	  --quad-odb $(QUAD_ODB) --top-odb $(TOP_ODB) --quad-netlist $(QUAD_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --sdc $(TOP_FLAT_SDC) --extraction-rules $(EXTRACTION_RULES) --platform-dir $(PLATFORM_DIR) \
	  --slow-libs "$(SLOW_LIB_FILES)" --fast-libs "$(FAST_LIB_FILES)" \
	  --macro-libs "$(foreach macro,$(TOP_MACROS) $(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  --macros "$(TOP_MACROS) $(QUAD_MACROS)" --modes "$(MODES)" --design-top $(TOP_TOP) --partition $(QUAD_TOP) \
	  --shift-window $(SHIFT_WINDOW) --signoff-report "$(TOP_SIGNOFF_REPORT)" --out $(VERIFY_TIMING_DIR)
