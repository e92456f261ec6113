# scan chain trace and shift simulation of the final netlists
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
VERIFY_SCAN_DIR ?= $(BUILD)/verify/scan
SCAN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_FLAGS ?=

# one simulation per seed, each on one worker thread, beside which the
# simulator keeps a second thread busy
SCAN_SEEDS ?= 1 2 3

scan_macro_models = $(foreach macro,$(QUAD_MACROS) $(TOP_MACROS),models/$(macro).sv)

.PHONY: verify-scan

# the netlists are copied first, so that a flow that writes them again cannot
# give the trace and the simulation two versions, and each threshold gets a
# renamed copy of the kit's models, which carry the RVT names only
verify-scan:
	rm -rf $(VERIFY_SCAN_DIR) && mkdir -p $(VERIFY_SCAN_DIR)/cells $(VERIFY_SCAN_DIR)/inputs
	cp $(QUAD_NETLIST) $(VERIFY_SCAN_DIR)/inputs/quad.v
	cp $(TOP_NETLIST) $(VERIFY_SCAN_DIR)/inputs/top.v
	for file in $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v $(SCAN_CELL_MODELS)/empty.v; do \
	  for threshold in $(VT_TAGS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$file > $(VERIFY_SCAN_DIR)/cells/$$(basename $$file .v)_$$threshold.v; \
	  done; \
	done
	$(run_python) verify/scan/trace_chains.py --top $(VERIFY_SCAN_DIR)/inputs/top.v --partition $(VERIFY_SCAN_DIR)/inputs/quad.v \
	  --cells $(VERIFY_SCAN_DIR)/cells/*.v --models $(scan_macro_models) --out $(VERIFY_SCAN_DIR)
	status=0; \
	for seed in $(SCAN_SEEDS); do \
	  $(run_simulation) $(simulation_no_delays) $(call simulation_options,1,scan_tb,$(VERIFY_SCAN_DIR)) $(call simulation_seed,$$seed) \
	    verify/scan/scan_tb.sv $(VERIFY_SCAN_DIR)/inputs/top.v $(VERIFY_SCAN_DIR)/inputs/quad.v $(scan_macro_models) \
	    $(VERIFY_SCAN_DIR)/cells/*.v \
	    +seed=$$seed $(SCAN_FLAGS) > $(VERIFY_SCAN_DIR)/seed_$$seed.log 2>&1 || status=1; \
	  grep '^scan: [0-9]' $(VERIFY_SCAN_DIR)/seed_$$seed.log | head -20; \
	  grep -E '^(scan: seed|round|chain|domain|scan simulation)' $(VERIFY_SCAN_DIR)/seed_$$seed.log; \
	  grep -q '^scan simulation: PASS' $(VERIFY_SCAN_DIR)/seed_$$seed.log || status=1; \
	done; \
	exit $$status
