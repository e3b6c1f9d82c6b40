# -----------------------------------------------------------------------------
# decision.mk : decision unit against its earlier RTL at the pins
# -----------------------------------------------------------------------------

DECISION_DIR       := $(BUILD)/decision
DECISION_REFERENCE ?= 2f10919
DECISION_SOURCES   := rtl/mdu_clock_gate.sv tests/models/sg13g2_slgcp_1.sv \
                      tests/decision/mdu_decision_miter.sv tests/decision/mdu_decision.sby
DECISION_CASE      := decision_select_late

.PHONY: decision-equiv decision-equiv-case

# Run folder
# The reference is rtl/mdu_decision.sv at git revision DECISION_REFERENCE.
# $(1) is the run folder, $(2) a patch of the design or nothing.
define decision_prepare
@rm -rf $(1) && mkdir -p $(1)
@git show '$(DECISION_REFERENCE):rtl/mdu_decision.sv' > $(1)/reference.sv || \
   { echo "FAIL decision: no rtl/mdu_decision.sv at revision '$(DECISION_REFERENCE)'"; exit 1; }
@cp rtl/mdu_decision.sv $(1)/design.sv
@cp $(DECISION_SOURCES) $(1)/
$(if $(2),@mkdir -p $(1)/patched/rtl && cp rtl/mdu_decision.sv $(1)/patched/rtl/ && \
   patch -s -p1 -d $(1)/patched < $(2) && cp $(1)/patched/rtl/mdu_decision.sv $(1)/design.sv || \
     { echo "FAIL decision: $(2) does not apply"; exit 1; })
endef

# Proof on the working tree's RTL
decision-equiv:
	$(call decision_prepare,$(DECISION_DIR)/equiv,)
	@cd $(DECISION_DIR)/equiv && TMPDIR=/tmp sby -f mdu_decision.sby > sby.log 2>&1; \
	 status=$$?; grep -E "summary: (engine_0|Elapsed)|DONE" sby.log; \
	 if [ $$status -eq 0 ] && grep -q "DONE (PASS" sby.log; then echo "DECISION PASS"; \
	 else echo "DECISION FAIL ($(DECISION_DIR)/equiv/sby.log)"; exit 1; fi

# Bad input
# The patched design must fail the proof with a counterexample, and not on an
# error of the tools.
decision-equiv-case:
	$(call decision_prepare,$(DECISION_DIR)/case_$(DECISION_CASE),tests/cases/$(DECISION_CASE).patch)
	@cd $(DECISION_DIR)/case_$(DECISION_CASE) && TMPDIR=/tmp sby -f mdu_decision.sby > sby.log 2>&1; \
	 status=$$?; grep -E "summary: (engine_0|Elapsed)|DONE|Writing trace" sby.log; \
	 if [ $$status -eq 0 ]; then echo "FAIL case $(DECISION_CASE): the proof passed"; exit 1; fi; \
	 if ! grep -q "DONE (FAIL" sby.log; then echo "FAIL case $(DECISION_CASE): no counterexample, see sby.log"; exit 1; fi; \
	 echo "case $(DECISION_CASE): counterexample found, as it should"
