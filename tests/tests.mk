# -----------------------------------------------------------------------------
# tests.mk : project checks outside the sign-off command
# -----------------------------------------------------------------------------

PDK_ROOT   ?= /opt/pdk
export PDK_ROOT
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

# Bad inputs for the project's own checks
# Each case spoils a copy of the design in memory, or a constraint file, and
# the check it names must then fail. A case that passes its check fails here.
CASES_FLOW      := macro_off_grid macro_overlap supply_open grid_cut flop_left_plain
CASES_SDC       := unconstrained unmatched
CASES_CAPTURE   := reset_untimed
CASES_FLOORPLAN := cell_in_halo chain_broken die_tall gap_filled layers_high macro_moved \
                   macro_turned outline_tall pin_moved pins_swapped spare_cluster_missing \
                   spare_half_connected supply_top_metal2 falling_flop_mid_chain
CASES_CLOCK     := port_register_late
CASES_INSERTION := register_off_trunk

.PHONY: check-cases
check-cases: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/4_cts.odb
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(CASES_FLOW); do \
	    CHECK_CASE=tests/cases/$$c.tcl tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s check-flow; done
	@set -e; for c in $(CASES_SDC); do \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s check-flow SDC_FUNC=tests/cases/$$c.func.sdc; done
	@set -e; for c in $(CASES_CAPTURE); do \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s check-flow SDC_CAPTURE=tests/cases/$$c.capture.sdc; done
	@set -e; for c in $(CASES_FLOORPLAN); do \
	    CHECK_CASE=tests/cases/$$c.tcl tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s check-floorplan; done
	@set -e; for c in $(CASES_CLOCK); do \
	    CHECK_CASE=tests/cases/$$c.tcl tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s check-clock CLOCK_STAGE=4_cts; done
	@set -e; for c in $(CASES_INSERTION); do \
	    CHECK_CASE=tests/cases/$$c.tcl tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s report-insertion INSERTION_STAGE=4_cts; done
	@tclsh tests/cases/scan_flop_bypassed.tcl $(FLOW_DIR)/3_place.v $(TEST_DIR)/scan_bypassed.v
	@tests/expect_fail.sh scan_flop_bypassed $(TEST_DIR)/case_scan_flop_bypassed.log \
	    $(MAKE) -s scan-sim SCAN_NETLIST=$(TEST_DIR)/scan_bypassed.v
	@tclsh tests/cases/scan_flop_falling.tcl $(FLOW_DIR)/3_place.v $(TEST_DIR)/scan_falling.v
	@tests/expect_fail.sh scan_flop_falling $(TEST_DIR)/case_scan_flop_falling.log \
	    $(MAKE) -s scan-sim SCAN_NETLIST=$(TEST_DIR)/scan_falling.v
	@$(MAKE) -s check-cases-bench
	@$(MAKE) -s check-cases-power
	@$(MAKE) -s check-cases-crossing
	@echo "cases: every check failed on its bad input"

# Bad inputs of the bench
# A case is a file of plusargs for one run, which must fail on the check
# named beside it and not only on another.
CASES_BENCH := sweep_early
CHECK_sweep_early := no test-mode core reset of the sweep met

.PHONY: check-cases-bench
check-cases-bench:
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(CASES_BENCH); do \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log $(MAKE) -s bench BENCH_ARGS="-f tests/cases/$$c.f"; done
	@set -e; $(foreach c,$(CASES_BENCH),grep -q "$(CHECK_$(c))" $(TEST_DIR)/case_$(c).log || \
	    { echo "FAIL case $(c): the run failed, but not on '$(CHECK_$(c))'"; exit 1; };)

# Bad inputs of the model
# A case is a patch on a copy of the sources, and the run named beside it
# must then fail on the check named beside it and not only on another.
CASES_BENCH_PATCH     := field_cost_high
CHECK_field_cost_high := above the bound 40831
RUN_field_cost_high   := +test=ties

.PHONY: check-cases-bench-patch
define bench_patch_case
@rm -rf $(TEST_DIR)/case_$(1) && mkdir -p $(TEST_DIR)/case_$(1)/src
@cp -r rtl model tb $(TEST_DIR)/case_$(1)/src/
@patch -s -p1 -d $(TEST_DIR)/case_$(1)/src < tests/cases/$(1).patch || { echo "FAIL case $(1): the patch does not apply"; exit 1; }
@sed -E 's#^(rtl|model|tb)/#$(TEST_DIR)/case_$(1)/src/\1/#' tb/mdu_tb.f > $(TEST_DIR)/case_$(1)/bench.f
@grep -q '^$(TEST_DIR)/case_$(1)/src/model/' $(TEST_DIR)/case_$(1)/bench.f || { echo "FAIL case $(1): the copy's list names no model"; exit 1; }
@tests/expect_fail.sh $(1) $(TEST_DIR)/case_$(1)/case.log $(MAKE) -s bench BENCH_LIST=$(TEST_DIR)/case_$(1)/bench.f \
    TEST_DIR=$(TEST_DIR)/case_$(1) BENCH_ARGS="$(RUN_$(1))"
@grep -q "$(CHECK_$(1))" $(TEST_DIR)/case_$(1)/bench_*.log || { echo "FAIL case $(1): the run failed, but not on '$(CHECK_$(1))'"; exit 1; }

endef
check-cases-bench-patch:
	$(foreach c,$(CASES_BENCH_PATCH),$(call bench_patch_case,$(c)))
	@echo "bench patch cases: every run failed on its bad input"

# Bench in the simulator
# Every run of the bench once, or the one run whose plusargs BENCH_ARGS
# gives, on the file list BENCH_LIST. A run passes when its last line is
# BENCH PASS.
BENCH_ARGS ?=
BENCH_LIST ?= tb/mdu_tb.f
.PHONY: bench
bench:
	@mkdir -p $(TEST_DIR)
	@if [ -n '$(BENCH_ARGS)' ]; then echo '$(BENCH_ARGS)'; \
	 else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' /=' '__-'); \
	  log=$(TEST_DIR)/bench_$${name}.log; \
	  if $(SIM_RUN) -f $(BENCH_LIST) --top mdu_tb --seed 1 $$plusargs > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "BENCH pass $$plusargs"; grep -E "^(FIGURE|workload )" $$log || true; \
	  else \
	    echo "BENCH FAIL $$plusargs ($$log)"; grep -m3 -E "ERROR|Error|FAIL" $$log; exit 1; \
	  fi; \
	done

# Bench from a random start
# Every bench run again, with the design's registers and memories starting
# from random values instead of zeros, so that no assertion or output may
# depend on a state that reset has not yet set. Four draws a run.
RANDOM_STARTS := 6 11 29 99
.PHONY: bench-random
bench-random:
	@mkdir -p $(TEST_DIR)
	@failed=0; \
	for start in $(RANDOM_STARTS); do \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' =' '_-'); \
	    log=$(TEST_DIR)/random_$${name}_$$start.log; \
	    if $(SIM_RUN) -f tb/mdu_tb.f --top mdu_tb --seed 1 $(SIM_RANDOM_START)$$start \
	         $$plusargs > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	      echo "BENCH-RANDOM pass $$plusargs start $$start"; \
	    else \
	      echo "BENCH-RANDOM FAIL $$plusargs start $$start ($$log)"; grep -m2 -E "ERROR|Error|FAIL" $$log; exit 1; \
	    fi; \
	  done || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "BENCH-RANDOM FAIL"; exit 1; fi; echo "BENCH-RANDOM PASS"

# Crossing bench in the simulator
# The project's own bench beside the locked one, with the runs that sign-off
# takes from [[extra_bench]] in the sign-off configuration, or the one run
# whose plusargs CROSSING_RUN gives. CROSSING_RTL names the design's files.
# A run passes when its last line is BENCH PASS.
CROSSING_TOP := mdu_crossing_tb
CROSSING_RTL ?= $(RTL_FILES)
CROSSING_RUN ?=

$(TEST_DIR)/crossing.f: design.json FORCE
	@mkdir -p $(@D)
	@{ echo +define+FUNCTIONAL; for f in $(SIM_MODELS) $(CROSSING_RTL) tests/crossing/$(CROSSING_TOP).sv; do echo $$f; done; } > $@

$(TEST_DIR)/crossing.runs: signoff/$(DESIGN_TOP).toml FORCE
	@mkdir -p $(@D)
	@python3 -c 'import sys, tomllib; \
	  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
	  print("\n".join(run for bench in benches if bench["top"] == sys.argv[2] for run in bench["plusargs"]))' \
	  signoff/$(DESIGN_TOP).toml $(CROSSING_TOP) > $@
	@test -s $@ || { echo "BENCH-CROSSING FAIL: no run of $(CROSSING_TOP) in signoff/$(DESIGN_TOP).toml"; exit 1; }

.PHONY: bench-crossing
bench-crossing: $(TEST_DIR)/crossing.f $(TEST_DIR)/crossing.runs
	@if [ -n '$(CROSSING_RUN)' ]; then echo '$(CROSSING_RUN)'; else cat $(TEST_DIR)/crossing.runs; fi | \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' /=' '__-'); \
	  log=$(TEST_DIR)/crossing_$${name}.log; \
	  if $(SIM_RUN) -f $(TEST_DIR)/crossing.f --top $(CROSSING_TOP) --seed 1 $$plusargs > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "BENCH-CROSSING pass $$plusargs"; \
	  else \
	    echo "BENCH-CROSSING FAIL $$plusargs ($$log)"; grep -m3 -E "ERROR|Error|FAIL" $$log; exit 1; \
	  fi; \
	done

# Bad inputs of the crossing bench
# A case is a patch that puts one mended defect of release 2.2 or 2.3 back into a
# copy of rtl/, or takes the winner's path to neighbour A out (neighbour_a).
# The run of the same name must then fail on the check named beside it and
# not only on another.
CASES_CROSSING      := dominance neighbour_b neighbour_a reset_edge reset_idle picture_start
CHECK_dominance     := A and B on different fields: slot 0 (0, 0) polarity 0
CHECK_neighbour_b   := B searched just before: slot 0 (0, 0)
CHECK_neighbour_a   := A searched just before: slot 0 (20, 8)
CHECK_reset_edge    := write of LAMBDA at edge 3: ERROR closing cycle
CHECK_reset_idle    := IDLE at edge 3: ERROR closing cycle
CHECK_picture_start := first macroblock broken (1, 0): descriptor of mb (1, 0) type 0 set 1

.PHONY: check-cases-crossing
define crossing_case
@rm -rf $(TEST_DIR)/case_$(1) && mkdir -p $(TEST_DIR)/case_$(1)
@cp -r rtl $(TEST_DIR)/case_$(1)/
@patch -s -p1 -d $(TEST_DIR)/case_$(1) < tests/cases/crossing_$(1).patch || { echo "FAIL case $(1): the patch does not apply"; exit 1; }
@$(MAKE) -s $(TEST_DIR)/case_$(1)/crossing.f TEST_DIR=$(TEST_DIR)/case_$(1) \
    CROSSING_RTL="$(patsubst rtl/%,$(TEST_DIR)/case_$(1)/rtl/%,$(RTL_FILES))"
@grep -q '^$(TEST_DIR)/case_$(1)/rtl/' $(TEST_DIR)/case_$(1)/crossing.f || { echo "FAIL case $(1): the copy's list names no RTL"; exit 1; }
@tests/expect_fail.sh crossing_$(1) $(TEST_DIR)/case_$(1)/case.log $(MAKE) -s bench-crossing TEST_DIR=$(TEST_DIR)/case_$(1) \
    CROSSING_RTL="$(patsubst rtl/%,$(TEST_DIR)/case_$(1)/rtl/%,$(RTL_FILES))" CROSSING_RUN=+test=$(1)
@grep -q "$(CHECK_$(1))" $(TEST_DIR)/case_$(1)/crossing_test-$(1).log || { echo "FAIL case $(1): the run failed, but not on '$(CHECK_$(1))'"; exit 1; }

endef
check-cases-crossing:
	$(foreach c,$(CASES_CROSSING),$(call crossing_case,$(c)))
	@echo "crossing cases: every run failed on its bad input"

# Memory test bench
# The project's directed bench beside the locked one, on tests started
# through MBIST_CTRL: test_mode pulses at chosen accesses (elements, ends),
# a fail injected at every bit of every bank (inject), and fabric resets
# just after a START (fabric_reset). Every run asserts the A_BIST_EN rule on
# every bank, and each bank's BIST read enable low on writes and high only
# on March C- reads. A second top, mdu_bank_tb, drives one bank wrapper's
# functional port at random with its test idle and checks the macro's read
# and write enables at every edge and the read register's words (run bank).
# A run is TOP:PLUSARGS. TESTMODE_RTL names the design's files. A run passes
# when its last line is BENCH PASS.
TESTMODE_TOPS := mdu_testmode_tb mdu_bank_tb
TESTMODE_RUNS := mdu_testmode_tb:+test=elements mdu_testmode_tb:+test=ends mdu_testmode_tb:+test=inject \
                 mdu_testmode_tb:+test=fabric_reset mdu_bank_tb:+test=bank
TESTMODE_RTL  ?= $(RTL_FILES)

$(TEST_DIR)/testmode.f: design.json FORCE
	@mkdir -p $(@D)
	@{ echo +define+FUNCTIONAL; for f in $(SIM_MODELS) $(TESTMODE_RTL) $(patsubst %,tests/testmode/%.sv,$(TESTMODE_TOPS)); do echo $$f; done; } > $@

.PHONY: bench-testmode bench-testmode-case
bench-testmode: $(TEST_DIR)/testmode.f
	@for run in $(TESTMODE_RUNS); do \
	  top=$${run%%:*}; plusargs=$${run#*:}; \
	  log=$(TEST_DIR)/testmode_$$(echo "$$plusargs" | tr -d '+' | tr '=' '-').log; \
	  if $(SIM_RUN) -f $(TEST_DIR)/testmode.f --top $$top --seed 1 $$plusargs > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	    echo "BENCH-TESTMODE pass $$plusargs"; \
	  else \
	    echo "BENCH-TESTMODE FAIL $$plusargs ($$log)"; grep -m3 -E "ERROR|Error|FAIL" $$log; exit 1; \
	  fi; \
	done

# Bad inputs of the test_mode bench
# A case is a sed script on one RTL file of a copy of rtl/, which must
# change exactly one line there; the bench must then fail on the check
# named beside it and not only on another. RUNS_ names the runs of a case
# where it is not every run.
CASES_TESTMODE                     := testmode_hold_open testmode_pins_ungated testmode_read_beside_write \
                                       testmode_column_bit_inverted testmode_pending_unreset \
                                       bank_read_beside_write bank_read_data_flipped
FILE_testmode_hold_open            := rtl/mdu_mbist.sv
CHECK_testmode_hold_open           := after test_mode rose
FILE_testmode_pins_ungated         := rtl/mdu_mbist_collar.sv
CHECK_testmode_pins_ungated        := A_BIST_EN rule broken
FILE_testmode_read_beside_write    := rtl/mdu_mbist_collar.sv
CHECK_testmode_read_beside_write   := BIST read beside a write
FILE_testmode_column_bit_inverted  := rtl/mdu_mbist_collar.sv
CHECK_testmode_column_bit_inverted := injected fails at bank 4
FILE_testmode_pending_unreset      := rtl/mdu_mbist_cdc.sv
CHECK_testmode_pending_unreset     := the test that ran gave
FILE_bank_read_beside_write        := rtl/mdu_sram_256x64.sv
CHECK_bank_read_beside_write       := A_REN and A_WEN high together
RUNS_bank_read_beside_write        := mdu_bank_tb:+test=bank
FILE_bank_read_data_flipped        := rtl/mdu_sram_256x64.sv
CHECK_bank_read_data_flipped       := read data
RUNS_bank_read_data_flipped        := mdu_bank_tb:+test=bank

define testmode_case
@rm -rf $(TEST_DIR)/case_$(1) && mkdir -p $(TEST_DIR)/case_$(1)
@cp -r rtl $(TEST_DIR)/case_$(1)/
@sed -f tests/cases/$(1).sed $(FILE_$(1)) > $(TEST_DIR)/case_$(1)/$(FILE_$(1))
@test "$$(diff $(FILE_$(1)) $(TEST_DIR)/case_$(1)/$(FILE_$(1)) | grep -c '^>')" -eq 1 || \
    { echo "FAIL case $(1): the edit does not change exactly one line of $(FILE_$(1))"; exit 1; }
@tests/expect_fail.sh $(1) $(TEST_DIR)/case_$(1)/case.log $(MAKE) -s bench-testmode TEST_DIR=$(TEST_DIR)/case_$(1) \
    TESTMODE_RTL="$(patsubst rtl/%,$(TEST_DIR)/case_$(1)/rtl/%,$(RTL_FILES))" \
    $(if $(RUNS_$(1)),TESTMODE_RUNS="$(RUNS_$(1))")
@grep -q "$(CHECK_$(1))" $(TEST_DIR)/case_$(1)/testmode_*.log || \
    { echo "FAIL case $(1): the bench failed, but not on '$(CHECK_$(1))'"; exit 1; }

endef
bench-testmode-case:
	$(foreach c,$(CASES_TESTMODE),$(call testmode_case,$(c)))
	@echo "test_mode cases: the bench failed on every bad input"

# Enable counts of the register groups
# The workload run of the bench again, with a second top that counts the
# cycles in which each register group loads (tests/power/mdu_enable_duty.sv).
# The counts set the clock-gating plan; doc/plan.rst gives them.
.PHONY: power-profile
power-profile:
	@mkdir -p $(TEST_DIR)
	$(SIM_RUN) -f tb/mdu_tb.f tests/power/mdu_enable_duty.sv --top mdu_tb --top mdu_enable_duty \
	    --seed 1 +test=workload > $(TEST_DIR)/power_profile.log 2>&1 || { tail -5 $(TEST_DIR)/power_profile.log; exit 1; }
	@test "$$(grep -c '^DUTY ' $(TEST_DIR)/power_profile.log)" -ge 20 || { echo "FAIL power-profile: no enable counts"; exit 1; }
	@grep -q "^BENCH PASS" $(TEST_DIR)/power_profile.log || { echo "FAIL power-profile: the workload run failed"; exit 1; }
	@grep "^DUTY " $(TEST_DIR)/power_profile.log

# Power of the sign-off workload by kind, unit and register group, from the
# instance table of the last whole sign-off run (or POWER_TABLE); with
# POWER_BASE, against the instance table of an earlier layout
POWER_TABLE ?= $(BUILD)/signoff/$(DESIGN_TOP)/power/instances.tsv
POWER_BASE  ?=
.PHONY: power-breakdown
power-breakdown: power-profile
	@test -f $(POWER_TABLE) || { echo "FAIL power-breakdown: no $(POWER_TABLE); run the sign-off first"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_TABLE) $(TEST_DIR)/power_profile.log $(if $(POWER_BASE),--base $(POWER_BASE))

# Cells that the routed repair changed, delay cells by the pins they lead to,
# registers by clock source and power by the unit served, of one layout
CELLS_BEFORE ?= $(FLOW_DIR)/6_clock.def
CELLS_AFTER  ?= $(FLOW_DIR)/mdu.final.def
.PHONY: layout-cells
layout-cells:
	python3 scripts/layout_cells.py $(CELLS_BEFORE) $(CELLS_AFTER) $(POWER_TABLE)

# Bad instance tables of the power breakdown: one without the power column,
# one with a flip-flop that belongs to no register group, and a base table
# that is missing; bad layouts of the cell count: a register whose clock
# comes from no clock port or gate, and an instance with no power figure
CASES_POWER := power_no_total power_flop_ungrouped
CASES_CELLS := cells_unclocked cells_unpowered
.PHONY: check-cases-power
check-cases-power:
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(CASES_POWER); do \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log python3 scripts/power_breakdown.py tests/cases/$$c.tsv; done
	@tests/expect_fail.sh power_base_missing $(TEST_DIR)/case_power_base_missing.log \
	    python3 scripts/power_breakdown.py tests/cases/power_base_missing.tsv --base tests/cases/power_base_missing.base.tsv
	@set -e; for c in $(CASES_CELLS); do \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log \
	        python3 scripts/layout_cells.py tests/cases/$$c.def tests/cases/$$c.def tests/cases/$$c.tsv; done
