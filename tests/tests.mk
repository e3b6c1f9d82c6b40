# -----------------------------------------------------------------------------
# tests.mk : project checks outside the sign-off command
# -----------------------------------------------------------------------------

PDK_ROOT   ?= /opt/pdk
TEST_DIR   := $(BUILD)/tests
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SRAM_MODEL)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(SRAM_MODEL)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
              $(SRAM_MODEL)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tests/models/sg13g2_slgcp_1.sv

.PHONY: xcheck

# Four-state reset check of the control outputs
$(TEST_DIR)/xcheck.f: design.json FORCE
	@mkdir -p $(@D)
	@{ echo +define+FUNCTIONAL; for f in $(SIM_MODELS) $(RTL_FILES) tests/xcheck/mdu_xcheck_tb.sv; do echo $$f; done; } > $@

xcheck: $(TEST_DIR)/xcheck.f
	$(SIM_RUN) -f $< --top mdu_xcheck_tb --seed 1 > $(TEST_DIR)/xcheck.log 2>&1 || { tail -5 $(TEST_DIR)/xcheck.log; exit 1; }
	@grep "XCHECK" $(TEST_DIR)/xcheck.log
	@grep -q "XCHECK PASS" $(TEST_DIR)/xcheck.log
