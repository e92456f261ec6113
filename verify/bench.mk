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

# bench runs on the final netlists with the kit's cell models, without delays;
# a run is one word, its plusargs joined by + (test=resets+seed=2)
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist
BENCH_NETLIST_RUNS ?= test=switch test=reduced test=workload
BENCH_NETLIST_JOBS ?= 3
BENCH_NETLIST_THREADS ?= 4
BENCH_NETLIST_TIMEOUT ?= 3600
BENCH_NETLIST_START_SEED ?= 1

bench_netlist_name = $(subst +,_,$(subst =,_,$(patsubst test=%,%,$(1))))
bench_netlist_results = $(foreach run,$(BENCH_NETLIST_RUNS),$(BENCH_NETLIST_DIR)/$(call bench_netlist_name,$(run)).result)
$(foreach run,$(BENCH_NETLIST_RUNS),$(eval bench_netlist_plusargs_$(call bench_netlist_name,$(run)) := $(addprefix +,$(subst +, ,$(run)))))

.PHONY: bench-netlist

# the netlists are copied without the fill, tap and decap cells, as for the
# scan check
bench-netlist:
	rm -rf $(BENCH_NETLIST_DIR) && mkdir -p $(BENCH_NETLIST_DIR)/inputs
	$(run_python) verify/clocks/prepare.py netlist $(TOP_NETLIST) $(BENCH_NETLIST_DIR)/inputs/top.v > $(BENCH_NETLIST_DIR)/prepare.log
	$(run_python) verify/clocks/prepare.py netlist $(QUAD_NETLIST) $(BENCH_NETLIST_DIR)/inputs/quad.v >> $(BENCH_NETLIST_DIR)/prepare.log
	$(run_python) verify/clocks/prepare.py cells $(BENCH_CELL_MODELS) $(BENCH_NETLIST_DIR)/cells >> $(BENCH_NETLIST_DIR)/prepare.log
	status=0; \
	$(MAKE) --no-print-directory -k -j $(BENCH_NETLIST_JOBS) $(bench_netlist_results) || status=1; \
	for result in $(bench_netlist_results); do \
	  cat $$result 2> /dev/null || echo "$$(basename $$result .result): FAIL, no result"; \
	  grep -h -E 'words checked|worst latency' $${result%.result}.log 2> /dev/null | sed 's/^/  /'; \
	  grep -q ': PASS in ' $$result 2> /dev/null || status=1; \
	done; \
	echo "bench-netlist: $$(cat $(bench_netlist_results) 2> /dev/null | grep -c ': PASS in ') of $(words $(bench_netlist_results)) runs pass"; \
	exit $$status

# one run, its log and a result line. The bench is read first, so that the
# time unit given here applies to it rather than the cell models' 10 ps
# precision, which would round the link clock phases.
# The design starts from random two-state values. From all X, the first valid
# PHY line meets the aligner's window register, which has no reset, and the
# gates of the lane state machine keep the X that the RTL's if statement
# drops, so the lane state and out_valid stay unknown.
$(BENCH_NETLIST_DIR)/%.result:
	start=$$(date +%s); \
	timeout --kill-after=60 $(BENCH_NETLIST_TIMEOUT) \
	  $(run_simulation) $(call simulation_options,$(BENCH_NETLIST_THREADS),salalah_lrm_tb,tb) $(simulation_no_delays) \
	  $(call simulation_timescale,1ns/1ps) $(call simulation_random_start,$(BENCH_NETLIST_START_SEED),salalah_lrm) \
	  $(filter %_pkg.sv,$(bench_files)) tb/salalah_lrm_tb.sv $(BENCH_NETLIST_DIR)/inputs/top.v \
	  $(BENCH_NETLIST_DIR)/inputs/quad.v $(bench_macro_models) $(BENCH_CELL_MODELS)/asap7sc7p5t_*.v \
	  $(BENCH_NETLIST_DIR)/cells/*.v $(bench_netlist_plusargs_$*) > $(@D)/$*.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@D)/$*.log | tail -1); \
	if [ $$code = 124 ] || [ $$code = 137 ]; then \
	  echo "$*: FAIL, timed out after $$seconds s"; \
	elif [ $$code != 0 ]; then \
	  echo "$*: FAIL, exit $$code after $$seconds s ($${verdict:-no verdict})"; \
	elif [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(@D)/$*.log; then \
	  echo "$*: FAIL after $$seconds s ($${verdict:-no verdict})"; \
	else \
	  echo "$*: PASS in $$seconds s"; \
	fi > $@
