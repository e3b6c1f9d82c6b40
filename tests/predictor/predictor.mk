# -----------------------------------------------------------------------------
# predictor.mk : predictor against release 1.2's, bounded
# -----------------------------------------------------------------------------

PREDICTOR_DIR   := $(BUILD)/predictor
PREDICTOR_DEPTH := 40
PREDICTOR_CASE  := predictor_latency_early

.PHONY: predictor-equiv predictor-equiv-case

# Depth 40 covers reset, the first macroblock's predictor load and the
# second's with the first one's winner; later macroblocks rest on the bench.
predictor-equiv:
	@tests/predictor/run_equivalence.sh $(abspath $(PREDICTOR_DIR))/equiv $(PREDICTOR_DEPTH)

# Bad input: an output one cycle early must give a counterexample.
predictor-equiv-case:
	@tests/expect_fail.sh $(PREDICTOR_CASE) $(PREDICTOR_DIR)/case_$(PREDICTOR_CASE).log \
	    tests/predictor/run_equivalence.sh $(abspath $(PREDICTOR_DIR))/case_$(PREDICTOR_CASE) $(PREDICTOR_DEPTH) \
	    tests/cases/$(PREDICTOR_CASE).patch
	@grep -q "Assert failed" $(PREDICTOR_DIR)/case_$(PREDICTOR_CASE).log || \
	    { echo "FAIL case $(PREDICTOR_CASE): no counterexample in $(PREDICTOR_DIR)/case_$(PREDICTOR_CASE).log"; exit 1; }
