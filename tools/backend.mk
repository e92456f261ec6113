# kit views at the fast and typical corners, beside SLOW_LIB_FILES in flow.mk
corner_lib_files = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FAST_LIB_FILES := $(call corner_lib_files,FF)
TYPICAL_LIB_FILES := $(call corner_lib_files,TT)

# layout of the cells, and the stream settings
CELL_GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# the commands
BACKEND_THREADS ?= 6
run_backend = laypnr -exit -no_splash -threads $(BACKEND_THREADS)
run_stream = klayout -b -r
run_backend_signoff = signoff run -j $(BACKEND_THREADS)
run_python = python3
