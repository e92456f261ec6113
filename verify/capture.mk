# link pipeline counts of lrm_quad on its RTL, with the PHY words driven as a
# PHY drives them, at both rates
LANE_CAPTURE_DIR ?= $(BUILD)/verify/lane_capture
LANE_CAPTURE_RATES ?= full reduced
LANE_CAPTURE_PATCH ?=
LANE_CAPTURE_CELL_MODELS ?= $(PLATFORM_DIR)/verilog/stdcell

lane_capture_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lrm_quad.json"))["files"]))')
lane_capture_macro_models = $(foreach macro,$(QUAD_MACROS),models/$(macro).sv)

.PHONY: verify-lane-capture

# the aligner is simulated from a copy, so that a sed script can change it; a
# script that changes nothing fails
verify-lane-capture:
	rm -rf $(LANE_CAPTURE_DIR) && mkdir -p $(LANE_CAPTURE_DIR)
	cp rtl/lrm_lane_align.sv $(LANE_CAPTURE_DIR)/lrm_lane_align.sv
	$(if $(LANE_CAPTURE_PATCH),sed -i -f $(LANE_CAPTURE_PATCH) $(LANE_CAPTURE_DIR)/lrm_lane_align.sv && \
	  { ! cmp -s rtl/lrm_lane_align.sv $(LANE_CAPTURE_DIR)/lrm_lane_align.sv || \
	    { echo "$(LANE_CAPTURE_PATCH) changes nothing in rtl/lrm_lane_align.sv"; exit 1; }; })
	status=0; \
	for rate in $(LANE_CAPTURE_RATES); do \
	  $(run_simulation) $(call simulation_options,1,lane_capture_tb,verify/capture) $(simulation_no_delays) \
	    $(patsubst rtl/lrm_lane_align.sv,$(LANE_CAPTURE_DIR)/lrm_lane_align.sv,$(lane_capture_files)) \
	    $(lane_capture_macro_models) $(LANE_CAPTURE_CELL_MODELS)/asap7sc7p5t_*.v verify/capture/lane_capture_tb.sv \
	    +rate=$$rate > $(LANE_CAPTURE_DIR)/$$rate.log 2>&1 || status=1; \
	  grep -q "^lane capture $$rate: PASS" $(LANE_CAPTURE_DIR)/$$rate.log || status=1; \
	  grep -E "^(error|lane )" $(LANE_CAPTURE_DIR)/$$rate.log || echo "$$rate: no result, see $(LANE_CAPTURE_DIR)/$$rate.log"; \
	done; \
	exit $$status
