# the bench's scan run on the RTL, outside sign-off's bench: on the final
# netlist the stitched chains shift chain data where the RTL clocks its logic,
# and sign-off runs every bench run on the final netlist too
BENCH_SCAN_DIR ?= $(BUILD)/bench_scan
BENCH_SCAN_SEEDS ?= 1 2 3
BENCH_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

bench_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_macro_models = $(foreach macro,$(TOP_MACROS) $(QUAD_MACROS),models/$(macro).sv)

.PHONY: bench-scan

# the kit's models carry the RVT names only, and the clock muxes take LVT cells too
bench-scan:
	rm -rf $(BENCH_SCAN_DIR) && mkdir -p $(BENCH_SCAN_DIR)
	$(run_python) verify/clocks/prepare.py cells $(BENCH_CELL_MODELS) $(BENCH_SCAN_DIR)/cells > $(BENCH_SCAN_DIR)/cells.log
	status=0; \
	for seed in $(BENCH_SCAN_SEEDS); do \
	  $(run_simulation) $(call simulation_options,2,salalah_lrm_tb,tb) $(call simulation_seed,$$seed) \
	    $(bench_files) $(bench_macro_models) $(BENCH_CELL_MODELS)/asap7sc7p5t_*.v $(BENCH_SCAN_DIR)/cells/*.v \
	    tb/salalah_lrm_tb.sv \
	    +test=scan +seed=$$seed > $(BENCH_SCAN_DIR)/seed_$$seed.log 2>&1 || status=1; \
	  grep -q '^BENCH PASS' $(BENCH_SCAN_DIR)/seed_$$seed.log || status=1; \
	  echo "scan run, seed $$seed: $$(grep -m1 -E '^BENCH (PASS|FAIL)' $(BENCH_SCAN_DIR)/seed_$$seed.log || echo no verdict)"; \
	done; \
	exit $$status

# the testbench against a copy of the aligner changed by a sed script, such as
# the capture register moved to the rising edge; every run listed must fail,
# and a script that changes nothing fails
BENCH_DAMAGE_DIR ?= $(BUILD)/bench_damage
BENCH_DAMAGE_PATCH ?= tests/cases/capture/rising_edge.sed
BENCH_DAMAGE_RUNS ?= workload switch reduced

.PHONY: bench-damage

bench-damage:
	rm -rf $(BENCH_DAMAGE_DIR) && mkdir -p $(BENCH_DAMAGE_DIR)
	cp rtl/lrm_lane_align.sv $(BENCH_DAMAGE_DIR)/lrm_lane_align.sv
	sed -i -f $(BENCH_DAMAGE_PATCH) $(BENCH_DAMAGE_DIR)/lrm_lane_align.sv
	! cmp -s rtl/lrm_lane_align.sv $(BENCH_DAMAGE_DIR)/lrm_lane_align.sv || \
	  { echo "$(BENCH_DAMAGE_PATCH) changes nothing in rtl/lrm_lane_align.sv"; exit 1; }
	$(run_python) verify/clocks/prepare.py cells $(BENCH_CELL_MODELS) $(BENCH_DAMAGE_DIR)/cells > $(BENCH_DAMAGE_DIR)/cells.log
	status=0; \
	for run in $(BENCH_DAMAGE_RUNS); do \
	  $(run_simulation) $(call simulation_options,2,salalah_lrm_tb,tb) $(call simulation_seed,1) \
	    $(patsubst rtl/lrm_lane_align.sv,$(BENCH_DAMAGE_DIR)/lrm_lane_align.sv,$(bench_files)) $(bench_macro_models) \
	    $(BENCH_CELL_MODELS)/asap7sc7p5t_*.v $(BENCH_DAMAGE_DIR)/cells/*.v tb/salalah_lrm_tb.sv \
	    +test=$$run > $(BENCH_DAMAGE_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(BENCH_DAMAGE_DIR)/$$run.log; then \
	    echo "$$run: BENCH PASS on the damaged aligner, not caught"; status=1; \
	  elif grep -q '^BENCH FAIL' $(BENCH_DAMAGE_DIR)/$$run.log; then \
	    echo "$$run: caught, $$(grep -m1 '^BENCH FAIL' $(BENCH_DAMAGE_DIR)/$$run.log)"; \
	  else \
	    echo "$$run: no verdict, see $(BENCH_DAMAGE_DIR)/$$run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
