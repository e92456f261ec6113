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
# netlist, synthesis stages, job template
run_reference = gatesyn ref --threads $(THREADS)
run_equivalence = eqcheck --config

comma := ,
space := $(subst ,, )
quoted = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

# the checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder and reads everything from in/
define check_equivalence
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(run_reference) --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) \
	  --findings $(1)/in/reference.txt -o $(1)/in/reference.v $(5) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	sed $(foreach port,$(4),-e '/^    $(port),$$/d' -e '/^ output .* $(port);$$/d' -e '/^ assign $(port)\[/d') \
	  $(6) > $(1)/in/netlist.v
	$(foreach port,$(4),! grep -qw '$(port)' $(1)/in/netlist.v;)
	cp -r $(7) $(1)/in/stages
	sed -e "s#@LIBERTY@#$(call quoted,$(3))#" -e 's#@TOP@#$(2)#' -e 's#@THREADS@#$(THREADS)#' $(8) > $(1)/job.yml
	cd $(1) && $(run_equivalence) job.yml > run.log 2>&1 || { tail -3 run.log; exit 1; }
endef
