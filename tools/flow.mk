THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff

# kit views at the slow corner, in the three thresholds
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIB_FILES := $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF_DIR := $(PLATFORM_DIR)/lef
MACRO_LIB_DIR := $(LIB_DIR)

# cells that layout handles badly, and flops without a scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*
SYNTH_EFFORT ?= medium

# the commands
run_synthesis = gatesyn tools/synth.tcl
run_layout = laypnr -exit -no_splash -threads $(THREADS)
run_picture = env QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1
run_signoff = signoff run -j $(THREADS)

# a constraint that names nothing is only a warning to the tools, so their logs are read
unmatched_synthesis = grep -E 'SDC-002.*(nothing is named|matches nothing)' $(1)
unmatched_layout = grep -E '\[WARNING STA-[0-9]+\].*not found' $(1)

# equivalence with the rtl: folder, top, libraries, outputs left out, rtl,
# netlist, synthesis stages, job template, and where a flop drives scan
# enables: its pin, the input held low that takes its place, its module, the
# module's output that stays low and the module's job template
run_reference = gatesyn ref --threads $(THREADS)
run_module_synthesis = gatesyn --same-polarity --threads $(THREADS)
run_netlist_json = gatesyn json --threads $(THREADS)
run_cell_models = gatesyn models
run_equivalence = eqcheck --config
EQUIVALENCE_JOB := tools/eqcheck_quad.yml
EQUIVALENCE_MUX_JOB := tools/eqcheck_clock_mux.yml
run_rewire = python3 tools/rewire_scan_enable.py

comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# job file: libraries, top, template, job
define write_job
sed -e "s#@LIBERTY@#$(call quoted,$(1))#" -e 's#@TOP@#$(2)#' -e 's#@THREADS@#$(THREADS)#' $(3) > $(4)
endef

# the checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder and reads everything from in/
define check_equivalence
	$(if $(11),$(call check_held_low,$(1)/held_low,$(11),$(12),$(3),$(5),$(13)))
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(run_reference) --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	  --findings $(1)/in/reference.txt -o $(1)/in/reference.v $(5) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	sed $(foreach port,$(4),-e '/^    $(port),$$/d' -e '/^ output .* $(port);$$/d' -e '/^ assign $(port)\[/d') \
	  $(6) > $(1)/in/netlist.v
	$(foreach port,$(4),! grep -qw '$(port)' $(1)/in/netlist.v;)
	$(if $(9),$(call rewire_scan_enable,$(1),$(2),$(3),$(9),$(10)))
	cp -r $(7) $(1)/in/stages
	$(call write_job,$(3),$(2),$(8),$(1)/job.yml)
	cd $(1) && $(run_equivalence) job.yml > run.log 2>&1 || { tail -3 run.log; exit 1; }
endef

# scan enables driven by a flop move to an input held low
# folder, top, libraries, flop pin, input
define rewire_scan_enable
	$(run_netlist_json) $(addprefix --lib ,$(3)) --top $(2) -o $(1)/netlist.json $(1)/in/netlist.v > $(1)/rewire.log 2>&1 \
	  && $(run_cell_models) $(addprefix --lib ,$(3)) --json $(1)/cells.json >> $(1)/rewire.log 2>&1 \
	  || { tail -20 $(1)/rewire.log; exit 1; }
	$(run_rewire) $(1)/in/netlist.v $(1)/netlist.json $(1)/cells.json '$(strip $(4))' $(strip $(5))
endef

# the module's output stays low after the reset: its netlist equals its rtl,
# and its rtl with that output tied low
# folder, module, output, libraries, rtl, job template
define check_held_low
	rm -rf $(1) && mkdir -p $(1)/rtl/in $(1)/tied/in
	$(run_module_synthesis) --top $(2) $(addprefix --lib ,$(4)) -o $(1)/netlist.v $(5) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	$(run_reference) --top $(2) $(addprefix --lib ,$(4)) -o $(1)/reference.v $(5) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	cp $(1)/reference.v $(1)/rtl/in/reference.v
	sed "s/^  assign $(3) = [^;]*;\$$/  assign $(3) = 1'h0;/" $(1)/reference.v > $(1)/tied/in/reference.v
	test "$$(grep -c "^  assign $(3) = 1'h0;\$$" $(1)/tied/in/reference.v)" = 1
	for golden in rtl tied; do \
	  cp $(1)/netlist.v $(1)/reference.v.boxes $(1)/$$golden/in/ && \
	  $(call write_job,$(4),$(2),$(6),$(1)/$$golden/job.yml) && \
	  (cd $(1)/$$golden && $(run_equivalence) job.yml > run.log 2>&1) || { tail -3 $(1)/$$golden/run.log; exit 1; }; \
	done
endef
