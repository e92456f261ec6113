# scan_en and the domain scan enables timed on the flat final layouts
TOP_FLAT_SDC ?= sdc/salalah_lrm_flat.sdc
QUAD_ODB ?= $(QUAD_DIR)/final.odb
TOP_ODB ?= $(TOP_DIR)/final.odb
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
VERIFY_SCAN_ENABLE_DIR ?= $(BUILD)/verify/scan_enable
VERIFY_SCAN_ENABLE_CORNERS ?= SS FF

.PHONY: verify-scan-enable

# one session a corner, side by side, one thread each
verify-scan-enable: BACKEND_THREADS = 1
verify-scan-enable:
	@mkdir -p $(VERIFY_SCAN_ENABLE_DIR)
	$(run_python) verify/scan_enable/check_scan_enable.py --backend "$(run_backend)" --jobs 2 \
	  --quad-odb $(QUAD_ODB) --top-odb $(TOP_ODB) --quad-netlist $(QUAD_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --sdc $(TOP_FLAT_SDC) --extraction-rules $(EXTRACTION_RULES) --platform-dir $(PLATFORM_DIR) \
	  --slow-libs "$(SLOW_LIB_FILES)" --fast-libs "$(FAST_LIB_FILES)" \
	  --macro-libs "$(foreach macro,$(TOP_MACROS) $(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  --design-top $(TOP_TOP) --partition $(QUAD_TOP) --corners "$(VERIFY_SCAN_ENABLE_CORNERS)" \
	  --out $(VERIFY_SCAN_ENABLE_DIR)
