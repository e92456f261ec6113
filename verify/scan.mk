# scan chain trace, and shift and capture simulations of the final netlists
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
QUAD_ODB ?= $(QUAD_DIR)/final.odb
TOP_ODB ?= $(TOP_DIR)/final.odb
VERIFY_SCAN_DIR ?= $(BUILD)/verify/scan
SCAN_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_FLAGS ?=

# the link rate of the captures, corners with SDF written from the layouts,
# and none for the run without delays; a shift with delays is slow, so those
# runs flush with one pattern and capture once
SCAN_RATES ?= full reduced
SCAN_CORNERS ?= none SS FF
SCAN_SEEDS ?= 1 2 3
SCAN_SDF_FLAGS ?= +flush=1 +rounds=1

# simulations side by side, each on one worker thread; threads of the SDF writer
SCAN_JOBS ?= 6
SCAN_THREADS ?= 4

scan_macro_models = $(foreach macro,$(QUAD_MACROS) $(TOP_MACROS),models/$(macro).sv)
scan_partitions := u_quad0 u_quad1 u_quad2 u_quad3
scan_run = $(VERIFY_SCAN_DIR)/$(1)/$(2)/seed_$(3)/result
scan_runs = $(foreach rate,$(SCAN_RATES),$(foreach corner,$(SCAN_CORNERS),$(foreach seed,$(SCAN_SEEDS),\
  $(call scan_run,$(rate),$(corner),$(seed)))))
# the slow runs with SDF start first
scan_queue = $(foreach corner,$(filter-out none,$(SCAN_CORNERS)) $(filter none,$(SCAN_CORNERS)),\
  $(foreach rate,$(SCAN_RATES),$(foreach seed,$(SCAN_SEEDS),$(call scan_run,$(rate),$(corner),$(seed)))))
scan_libs_SS = $(SLOW_LIB_FILES)
scan_libs_FF = $(FAST_LIB_FILES)
scan_delays_SS := max
scan_delays_FF := min

define scan_newline


endef

# both levels' SDF at one corner, with the top's wires into the partition pins
# moved into each partition's own file
define scan_sdf
	mkdir -p $(VERIFY_SCAN_DIR)/sdf/$(1)
	CORNER_LIB_FILES="$(scan_libs_$(1)) $(foreach macro,$(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  LAYOUT=$(QUAD_ODB) EXTRACTION_RULES=$(EXTRACTION_RULES) SDF_FILE=$(VERIFY_SCAN_DIR)/sdf/$(1)/quad_layout.sdf \
	  $(run_backend) -log $(VERIFY_SCAN_DIR)/sdf/$(1)/quad.log verify/clocks/sdf.tcl > /dev/null
	CORNER_LIB_FILES="$(scan_libs_$(1)) $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  LAYOUT=$(TOP_ODB) EXTRACTION_RULES=$(EXTRACTION_RULES) SDF_FILE=$(VERIFY_SCAN_DIR)/sdf/$(1)/top_layout.sdf \
	  $(run_backend) -log $(VERIFY_SCAN_DIR)/sdf/$(1)/top.log verify/clocks/sdf.tcl > /dev/null
	$(run_python) verify/clocks/prepare.py sdf --top-netlist $(VERIFY_SCAN_DIR)/inputs/top.v \
	  --quad-netlist $(VERIFY_SCAN_DIR)/inputs/quad.v --top-sdf $(VERIFY_SCAN_DIR)/sdf/$(1)/top_layout.sdf \
	  --quad-sdf $(VERIFY_SCAN_DIR)/sdf/$(1)/quad_layout.sdf --partition $(QUAD_TOP) --instances $(scan_partitions) \
	  --out-top $(VERIFY_SCAN_DIR)/sdf/$(1)/top.sdf --out-dir $(VERIFY_SCAN_DIR)/sdf/$(1) \
	  > $(VERIFY_SCAN_DIR)/sdf/$(1)/check.log; status=$$?; cat $(VERIFY_SCAN_DIR)/sdf/$(1)/check.log; exit $$status
endef

scan_delays = $(if $(filter none,$(1)),$(simulation_no_delays),$(call simulation_sdf,$(scan_delays_$(1)),\
  scan_tb.dut=$(VERIFY_SCAN_DIR)/sdf/$(1)/top.sdf \
  $(foreach partition,$(scan_partitions),scan_tb.dut.$(partition)=$(VERIFY_SCAN_DIR)/sdf/$(1)/$(partition).sdf)))

.PHONY: verify-scan

# the netlists are copied first, so that a flow that writes them again cannot
# give the trace and the simulations two versions, and each threshold gets a
# renamed copy of the kit's models, which carry the RVT names only
verify-scan:
	rm -rf $(VERIFY_SCAN_DIR) && mkdir -p $(VERIFY_SCAN_DIR)/cells $(VERIFY_SCAN_DIR)/inputs
	$(run_python) verify/clocks/prepare.py netlist $(QUAD_NETLIST) $(VERIFY_SCAN_DIR)/inputs/quad.v > $(VERIFY_SCAN_DIR)/prepare.log
	$(run_python) verify/clocks/prepare.py netlist $(TOP_NETLIST) $(VERIFY_SCAN_DIR)/inputs/top.v >> $(VERIFY_SCAN_DIR)/prepare.log
	for file in $(SCAN_CELL_MODELS)/asap7sc7p5t_*.v $(SCAN_CELL_MODELS)/empty.v; do \
	  for threshold in $(VT_TAGS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$threshold/g" $$file > $(VERIFY_SCAN_DIR)/cells/$$(basename $$file .v)_$$threshold.v; \
	  done; \
	done
	$(run_python) verify/scan/trace_chains.py --top $(VERIFY_SCAN_DIR)/inputs/top.v --partition $(VERIFY_SCAN_DIR)/inputs/quad.v \
	  --cells $(VERIFY_SCAN_DIR)/cells/*.v --models $(scan_macro_models) --out $(VERIFY_SCAN_DIR)
	$(run_python) verify/scan/capture_model.py --top $(VERIFY_SCAN_DIR)/inputs/top.v \
	  --partition $(VERIFY_SCAN_DIR)/inputs/quad.v --cells $(VERIFY_SCAN_DIR)/cells/*.v --models $(scan_macro_models) \
	  --chains $(VERIFY_SCAN_DIR)/chains.json --reference-cells $(VERIFY_SCAN_DIR)/reference_cells --out $(VERIFY_SCAN_DIR)
	$(foreach corner,$(filter-out none,$(SCAN_CORNERS)),$(call scan_sdf,$(corner))$(scan_newline))
	status=0; \
	$(MAKE) --no-print-directory -k -j $(SCAN_JOBS) $(scan_queue) || status=1; \
	for run in $(scan_runs); do \
	  folder=$$(dirname $$run); \
	  grep -h '^scan: [0-9]' $$folder/shift.log | head -20; \
	  grep -h -E '^(scan: seed|round|chain|domain|scan simulation)' $$folder/shift.log; \
	  cat $$folder/capture.txt; \
	  grep -q PASS $$run || status=1; \
	done; \
	$(run_python) verify/scan/capture_summary.py --runs $(dir $(scan_runs)) --out $(VERIFY_SCAN_DIR)/summary.txt || status=1; \
	echo "verify-scan: $$(grep -l PASS $(scan_runs) | wc -l) of $(words $(scan_runs)) runs pass"; \
	exit $$status

verify-scan: BACKEND_THREADS = $(SCAN_THREADS)

# one rate, corner and seed, in <rate>/<corner>/seed_<n>: the shift and
# capture simulation, its reference without delays, and the comparison; the
# result file holds PASS or FAIL
scan_rate = $(patsubst %/,%,$(dir $(*D)))
scan_corner = $(notdir $(*D))
scan_seed = $(patsubst seed_%,%,$(*F))

$(VERIFY_SCAN_DIR)/%/result:
	mkdir -p $(@D)
	status=0; \
	$(run_simulation) $(call scan_delays,$(scan_corner)) $(call simulation_options,1,scan_tb,$(VERIFY_SCAN_DIR)) \
	  $(call simulation_seed,$(scan_seed)) verify/scan/scan_tb.sv $(VERIFY_SCAN_DIR)/inputs/top.v \
	  $(VERIFY_SCAN_DIR)/inputs/quad.v $(scan_macro_models) $(VERIFY_SCAN_DIR)/cells/*.v \
	  +seed=$(scan_seed) +rate=$(scan_rate) +dump=$(@D) $(if $(filter none,$(scan_corner)),,$(SCAN_SDF_FLAGS)) \
	  $(SCAN_FLAGS) > $(@D)/shift.log 2>&1 || status=1; \
	grep -q '^scan simulation: PASS' $(@D)/shift.log || status=1; \
	$(if $(filter none,$(scan_corner)),, \
	  if $(call unannotated_simulation,$(@D)/shift.log) > /dev/null \
	    || [ "$$($(call annotated_simulation,$(@D)/shift.log))" != $(words top $(scan_partitions)) ]; then \
	    echo "error: SDF not applied in full, see $(@D)/shift.log" > $(@D)/capture.txt; status=1; \
	  fi;) \
	$(run_simulation) $(simulation_no_delays) $(call simulation_options,1,scan_reference_tb,$(VERIFY_SCAN_DIR)) \
	  verify/scan/scan_reference_tb.sv verify/scan/state_primitives.sv $(VERIFY_SCAN_DIR)/inputs/top.v \
	  $(VERIFY_SCAN_DIR)/inputs/quad.v $(scan_macro_models) $(VERIFY_SCAN_DIR)/reference_cells/*.v \
	  +dump=$(@D) > $(@D)/reference.log 2>&1 || status=1; \
	$(run_python) verify/scan/capture_check.py --chains $(VERIFY_SCAN_DIR)/chains.json \
	  --state $(VERIFY_SCAN_DIR)/state.json --run $(@D) --label "$(scan_rate) $(scan_corner) seed $(scan_seed)" \
	  --json $(@D)/capture.json >> $(@D)/capture.txt || status=1; \
	if [ $$status = 0 ]; then echo PASS; else echo FAIL; fi > $@
