# -----------------------------------------------------------------------------
# scan.mk : scan shift simulation of a layout netlist
# -----------------------------------------------------------------------------

SCAN_NETLIST ?= build/flow/3_place.v
SCAN_CHAINS  ?= build/flow/scan_chains.txt
SCAN_DIR     := build/scan
SCAN_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAMS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS  := $(SCAN_CELLS)/sg13g2_udp.v \
                $(SCAN_CELLS)/sg13g2_stdcell.v \
                $(SCAN_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(SCAN_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(SCAN_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim

# Chain lengths and clocks come from the chain list of the same layout.
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/mdu_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	@{ echo +define+FUNCTIONAL; for f in $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/mdu_scan_tb.sv; do echo $$f; done; } > $(SCAN_DIR)/scan.f
	$(SIM_NETLIST_RUN) -f $(SCAN_DIR)/scan.f --top mdu_scan_tb \
	    $$(awk '$$1 == "chain" { printf "+chain%d_length=%d +chain%d_clock=%s ", $$2, $$4, $$2, $$3 }' $(SCAN_CHAINS)) \
	    > $(SCAN_DIR)/scan.log 2>&1 || { grep "^SCAN" $(SCAN_DIR)/scan.log || tail -20 $(SCAN_DIR)/scan.log; exit 1; }
	@grep "^SCAN" $(SCAN_DIR)/scan.log
	@grep -q "^SCAN PASS" $(SCAN_DIR)/scan.log
