QUAD_ODB ?= $(QUAD_DIR)/final.odb
TOP_ODB ?= $(TOP_DIR)/final.odb
VERIFY_LAYOUT_DIR ?= $(BUILD)/verify/layout

.PHONY: verify-layout

# the check only reads the two databases, so one thread serves
verify-layout: THREADS = 1
verify-layout:
	@mkdir -p $(VERIFY_LAYOUT_DIR)
	$(run_python) verify/layout/check_layout.py --quad $(QUAD_ODB) --top $(TOP_ODB) \
	  --quad-lefs "$(QUAD_LEFS)" --top-lefs "$(TOP_LEFS)" --partition $(QUAD_TOP) \
	  --layout-command "$(run_layout)" --out $(VERIFY_LAYOUT_DIR)
