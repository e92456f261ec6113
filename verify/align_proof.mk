# formal equivalence of the lane chain with copies whose aligner a sed script changes
ALIGN_PROOF_DIR ?= $(BUILD)/align_proof
ALIGN_PROOF_CASES ?= design mutant_0 mutant_102 locked_only live_only
ALIGN_PROOF_DIFFERENT ?= live_only

.PHONY: prove-align

# one case after another, each with at most two solvers
prove-align:
	rm -rf $(ALIGN_PROOF_DIR) && mkdir -p $(ALIGN_PROOF_DIR)
	status=0; \
	for name in $(ALIGN_PROOF_CASES); do \
	  expect=equal; \
	  case " $(ALIGN_PROOF_DIFFERENT) " in *" $$name "*) expect=different ;; esac; \
	  line=$$(bash verify/align_proof/prove_case.sh $$name $(ALIGN_PROOF_DIR)/$$name $$expect) || status=1; \
	  echo "$$line" | tee -a $(ALIGN_PROOF_DIR)/summary.txt; \
	done; \
	exit $$status
