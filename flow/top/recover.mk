# hold buffers that the routed layout no longer needs, taken off in rounds on extracted wires, and their
# joined nets routed again
# the ECO stage's 9 ps and 3 ps for the removal's own estimate, which leaves out the load and slew change
# at the joined net's driver: at 10 ps the routed result read 3.4 ps at worst and a repair round put back
# 674 of 1,169 buffers (trial top_outline_4), at 12 ps it read 11.1 ps and no round ran (top_outline_5). A
# repair round, where hold falls under the ECO target, keeps the ECO margin.
TOP_RECOVER_HOLD_MARGIN := 12
TOP_RECOVER_ROUNDS := 40
# the joined nets' longer wires may cost setup at SS this much before a repair round runs
TOP_RECOVER_SETUP_LOSS := 5
# endpoints that the removal leaves under the ECO target get a buffer each, in up to 3 passes, where they
# are no more than 20; more go to the general repair round
TOP_RECOVER_ENDPOINT_PASSES := 3
TOP_RECOVER_ENDPOINT_LIMIT := 20
TOP_RECOVER_HOLD_BUFFER := BUFx2_ASAP7_75t_R

top_recover_env = $(top_backend_env) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  RECOVER_ROUNDS=$(TOP_RECOVER_ROUNDS) RECOVER_SETUP_LOSS=$(TOP_RECOVER_SETUP_LOSS) \
  RECOVER_ENDPOINT_PASSES=$(TOP_RECOVER_ENDPOINT_PASSES) RECOVER_ENDPOINT_LIMIT=$(TOP_RECOVER_ENDPOINT_LIMIT) \
  RECOVER_HOLD_BUFFER=$(TOP_RECOVER_HOLD_BUFFER) \
  RECOVER_HOLD_TARGET=$(TOP_ECO_HOLD_TARGET) RECOVER_REPAIR_MARGIN=$(TOP_ECO_HOLD_MARGIN) MODE=full

.PHONY: recover-top recover-check-top

recover-top: $(TOP_DIR)/recover.odb

$(TOP_DIR)/recover.stamp: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(addprefix $(TOP_FLOW)/,recover.tcl checks.tcl) flow/scenes.tcl flow/checks.tcl,$(TOP_RECOVER_HOLD_MARGIN) \
	  $(TOP_RECOVER_ROUNDS) $(TOP_RECOVER_SETUP_LOSS) $(TOP_RECOVER_ENDPOINT_PASSES) $(TOP_RECOVER_ENDPOINT_LIMIT) $(TOP_RECOVER_HOLD_BUFFER) $(TOP_ECO_HOLD_TARGET) $(TOP_ECO_HOLD_MARGIN) $(TOP_SETUP_MARGIN) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) '$(DONT_USE)' $(TOP_FAST_LIBS))

$(TOP_DIR)/recover.odb: $(TOP_DIR)/recover.stamp
	$(top_recover_env) HOLD_MARGIN=$(TOP_RECOVER_HOLD_MARGIN) RECOVER_INPUT=$(TOP_DIR)/eco.odb RECOVER_NAME=recover \
	  RECOVER_COUNT_ONLY=0 $(run_backend) -log $(TOP_DIR)/recover.log $(TOP_FLOW)/recover.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/recover.log)

# the stage's first round on its own result must take nothing; it stops before any edit
TOP_RECOVER_CHECK_INPUT ?= $(TOP_DIR)/recover.odb
TOP_RECOVER_CHECK_MARGIN ?= $(TOP_RECOVER_HOLD_MARGIN)

recover-check-top: $(TOP_RECOVER_CHECK_INPUT)
	rm -f $(TOP_DIR)/recover_check_timing.txt
	$(top_recover_env) HOLD_MARGIN=$(TOP_RECOVER_CHECK_MARGIN) RECOVER_INPUT=$(TOP_RECOVER_CHECK_INPUT) \
	  RECOVER_NAME=recover_check RECOVER_COUNT_ONLY=1 $(run_backend) -log $(TOP_DIR)/recover_check.log \
	  $(TOP_FLOW)/recover.tcl > /dev/null
	! $(call unmatched_layout,$(TOP_DIR)/recover_check.log)
	@grep -E '^(buffers_before|candidates|removable) ' $(TOP_DIR)/recover_check_timing.txt
	grep -qx 'removable 0' $(TOP_DIR)/recover_check_timing.txt
