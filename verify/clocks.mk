# final netlists and layouts
CLOCKS_DIR ?= $(BUILD)/verify/clocks
QUAD_NETLIST ?= $(QUAD_DIR)/final.v
TOP_NETLIST ?= $(TOP_DIR)/final.v
QUAD_ODB ?= $(QUAD_DIR)/final.odb
TOP_ODB ?= $(TOP_DIR)/final.odb

# corners with SDF written from the layouts; none runs without delays
CLOCKS_CORNERS ?= SS FF
CLOCKS_POWER_UP_CORNER ?= SS
CLOCKS_SEED ?= 1
CLOCKS_SWITCHES ?= 200
CLOCKS_TOLERANCE ?= 50
CLOCKS_THREADS ?= 2

# the simulator keeps a thread of its own busy beside its workers
CLOCKS_SIMULATION_THREADS ?= 1

CLOCKS_PARTITIONS := u_quad0 u_quad1 u_quad2 u_quad3
CLOCKS_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell
clocks_macro_models = $(foreach macro,$(QUAD_MACROS) $(TOP_MACROS),models/$(macro).sv)
clocks_libs_SS = $(SLOW_LIB_FILES)
clocks_libs_TT = $(TYPICAL_LIB_FILES)
clocks_libs_FF = $(FAST_LIB_FILES)

# late values at the slow corner, early values at the fast one
clocks_delays_SS := max
clocks_delays_TT := max
clocks_delays_FF := min

clocks_files_clock_switch_tb := verify/clocks/clock_switch_tb.sv verify/clocks/clock_watch.sv
clocks_files_power_up_tb := verify/clocks/power_up_tb.sv verify/clocks/known_watch.sv

define clocks_newline


endef

clocks_tools = $(if $(and $(simulation_options),$(simulation_sdf),$(unannotated_simulation),$(annotated_simulation)),,\
  $(error tools/verify.mk lacks the simulation options that verify/clocks/README.rst lists))

# netlists without fill, and the kit's cell models under the L and SL names
define clocks_prepare
	rm -rf $(1) && mkdir -p $(1)/netlist
	$(run_python) verify/clocks/prepare.py netlist $(TOP_NETLIST) $(1)/netlist/top.v > $(1)/prepare.log
	$(run_python) verify/clocks/prepare.py netlist $(QUAD_NETLIST) $(1)/netlist/quad.v >> $(1)/prepare.log
	$(run_python) verify/clocks/prepare.py cells $(CLOCKS_CELL_MODELS) $(1)/cells >> $(1)/prepare.log
endef

# both levels' SDF at one corner, a session each; the top's wires into the
# partition pins go into each partition's own file
define clocks_sdf
	mkdir -p $(1)/sdf/$(2)
	CORNER_LIB_FILES="$(clocks_libs_$(2)) $(foreach macro,$(QUAD_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  LAYOUT=$(QUAD_ODB) EXTRACTION_RULES=$(EXTRACTION_RULES) SDF_FILE=$(1)/sdf/$(2)/quad_layout.sdf \
	  $(run_backend) -log $(1)/sdf/$(2)/quad.log verify/clocks/sdf.tcl > /dev/null
	CORNER_LIB_FILES="$(clocks_libs_$(2)) $(foreach macro,$(TOP_MACROS),$(MACRO_LIB_DIR)/$(macro).lib)" \
	  LAYOUT=$(TOP_ODB) EXTRACTION_RULES=$(EXTRACTION_RULES) SDF_FILE=$(1)/sdf/$(2)/top_layout.sdf \
	  $(run_backend) -log $(1)/sdf/$(2)/top.log verify/clocks/sdf.tcl > /dev/null
	$(run_python) verify/clocks/prepare.py sdf --top-netlist $(1)/netlist/top.v --quad-netlist $(1)/netlist/quad.v \
	  --top-sdf $(1)/sdf/$(2)/top_layout.sdf --quad-sdf $(1)/sdf/$(2)/quad_layout.sdf --partition $(QUAD_TOP) \
	  --instances $(CLOCKS_PARTITIONS) --out-top $(1)/sdf/$(2)/top.sdf --out-dir $(1)/sdf/$(2) \
	  > $(1)/sdf/$(2)/check.log; status=$$?; cat $(1)/sdf/$(2)/check.log; exit $$status
	$(run_python) verify/clocks/duty_paths.py --top-netlist $(1)/netlist/top.v --quad-netlist $(1)/netlist/quad.v \
	  --sdf-dir $(1)/sdf/$(2) --delays $(clocks_delays_$(2)) --label $(2) > $(1)/sdf/$(2)/duty_paths.txt
	tail -1 $(1)/sdf/$(2)/duty_paths.txt
endef

# folder, corner, testbench and its plusargs; the exit status and the state of
# the annotation are left beside the log for the report
define clocks_simulate
	$(run_simulation) $(call simulation_options,$(CLOCKS_SIMULATION_THREADS),$(3),verify/clocks) \
	  $(if $(filter none,$(2)),,$(call simulation_sdf,$(clocks_delays_$(2)),$(3).dut=$(1)/sdf/$(2)/top.sdf \
	    $(foreach partition,$(CLOCKS_PARTITIONS),$(3).dut.$(partition)=$(1)/sdf/$(2)/$(partition).sdf))) \
	  $(clocks_files_$(3)) $(1)/netlist/top.v $(1)/netlist/quad.v $(clocks_macro_models) \
	  $(wildcard $(CLOCKS_CELL_MODELS)/asap7sc7p5t_*.v) $(1)/cells/*.v $(4) > $(1)/$(2).log 2>&1; \
	  echo $$? > $(1)/$(2).exit
	$(if $(filter none,$(2)),echo none, \
	  if $(call unannotated_simulation,$(1)/$(2).log) > /dev/null \
	    || [ "$$($(call annotated_simulation,$(1)/$(2).log))" != $(words top $(CLOCKS_PARTITIONS)) ]; \
	  then echo missing; else echo applied; fi) > $(1)/$(2).annotation
endef

# report of the runs, kept beside them
define clocks_report
	$(run_python) verify/clocks/report.py $(2) \
	  $(foreach corner,$(3),--run $(corner) $(1)/$(corner).log $(1)/$(corner).exit $(1)/$(corner).annotation) \
	  > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status
endef

.PHONY: verify-clock-switch verify-power-up

verify-clock-switch verify-power-up: BACKEND_THREADS = $(CLOCKS_THREADS)

verify-clock-switch:
	$(clocks_tools)
	$(call clocks_prepare,$(CLOCKS_DIR)/switch)
	$(foreach corner,$(filter-out none,$(CLOCKS_CORNERS)),$(call clocks_sdf,$(CLOCKS_DIR)/switch,$(corner))$(clocks_newline))
	$(foreach corner,$(CLOCKS_CORNERS),$(call clocks_simulate,$(CLOCKS_DIR)/switch,$(corner),clock_switch_tb,\
	  +seed=$(CLOCKS_SEED) +switches=$(CLOCKS_SWITCHES) +tolerance=$(CLOCKS_TOLERANCE))$(clocks_newline))
	$(call clocks_report,$(CLOCKS_DIR)/switch,switch,$(CLOCKS_CORNERS))

verify-power-up:
	$(clocks_tools)
	$(call clocks_prepare,$(CLOCKS_DIR)/power_up)
	$(if $(filter none,$(CLOCKS_POWER_UP_CORNER)),,$(call clocks_sdf,$(CLOCKS_DIR)/power_up,$(CLOCKS_POWER_UP_CORNER)))
	$(call clocks_simulate,$(CLOCKS_DIR)/power_up,$(CLOCKS_POWER_UP_CORNER),power_up_tb,+seed=$(CLOCKS_SEED))
	$(call clocks_report,$(CLOCKS_DIR)/power_up,power-up,$(CLOCKS_POWER_UP_CORNER))
