# -----------------------------------------------------------------------------
# banks.mk : bank wrappers against release 2.1's at the pins
# -----------------------------------------------------------------------------

BANKS_DIR       := $(BUILD)/banks
BANKS_REFERENCE ?= b820e46
BANKS_DESIGN    := rtl/mdu_sram_256x64.sv rtl/mdu_sram_64x64.sv rtl/mdu_mbist_collar.sv
BANKS_SOURCES   := rtl/mdu_clock_gate.sv tests/models/sg13g2_slgcp_1.sv \
                   tests/banks/sram_256x64_formal.sv tests/banks/sram_64x64_formal.sv \
                   tests/banks/mdu_banks_miter.sv tests/banks/mdu_banks.sby
BANKS_CASE      := bank_enable_test_mode

.PHONY: banks-equiv banks-equiv-case

# Run folder
# The references are both wrappers and their collar at git revision
# BANKS_REFERENCE. $(1) is the run folder, $(2) a patch of the design or
# nothing.
define banks_prepare
@rm -rf $(1) && mkdir -p $(1)
@for unit in sram_256x64 sram_64x64 mbist_collar; do \
   git show '$(BANKS_REFERENCE):rtl/mdu_'$$unit'.sv' > $(1)/reference_$$unit.sv || \
     { echo "FAIL banks: no rtl/mdu_$$unit.sv at revision '$(BANKS_REFERENCE)'"; exit 1; }; \
 done
@cp $(BANKS_DESIGN) $(BANKS_SOURCES) $(1)/
$(if $(2),@mkdir -p $(1)/patched/rtl && cp $(BANKS_DESIGN) $(1)/patched/rtl/ && \
   patch -s -p1 -d $(1)/patched < $(2) && cp $(1)/patched/rtl/*.sv $(1)/ || \
     { echo "FAIL banks: $(2) does not apply"; exit 1; })
endef

# Proof on the working tree's RTL
banks-equiv:
	$(call banks_prepare,$(BANKS_DIR)/equiv,)
	@cd $(BANKS_DIR)/equiv && TMPDIR=/tmp sby -f mdu_banks.sby > sby.log 2>&1; \
	 status=$$?; grep -E "summary: (engine_0|Elapsed)|DONE" sby.log; \
	 if [ $$status -eq 0 ] && grep -q "DONE (PASS" sby.log; then echo "BANKS PASS"; \
	 else echo "BANKS FAIL ($(BANKS_DIR)/equiv/sby.log)"; exit 1; fi

# Bad input
# The patched design must fail the proof with a counterexample, and not on an
# error of the tools.
banks-equiv-case:
	$(call banks_prepare,$(BANKS_DIR)/case_$(BANKS_CASE),tests/cases/$(BANKS_CASE).patch)
	@cd $(BANKS_DIR)/case_$(BANKS_CASE) && TMPDIR=/tmp sby -f mdu_banks.sby > sby.log 2>&1; \
	 status=$$?; grep -E "summary: (engine_0|Elapsed)|DONE|Writing trace" sby.log; \
	 if [ $$status -eq 0 ]; then echo "FAIL case $(BANKS_CASE): the proof passed"; exit 1; fi; \
	 if ! grep -q "DONE (FAIL" sby.log; then echo "FAIL case $(BANKS_CASE): no counterexample, see sby.log"; exit 1; fi; \
	 echo "case $(BANKS_CASE): counterexample found, as it should"
