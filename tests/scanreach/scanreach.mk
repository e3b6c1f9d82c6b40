# -----------------------------------------------------------------------------
# scanreach.mk : scan's reach on a layout netlist by fault simulation
# -----------------------------------------------------------------------------

SCANREACH_NETLIST  ?= $(FLOW_DIR)/$(DESIGN_TOP).final.v
SCANREACH_LABEL    ?= final
SCANREACH_DIR      := $(BUILD)/scanreach
SCANREACH_TOOL     := $(SCANREACH_DIR)/scanreach
SCANREACH_LIBS     ?= $(STDCELL_TYP_LIB)
SCANREACH_MACROS   ?= $(MACRO_TYP_LIBS)
SCANREACH_PATTERNS ?= 4096
SCANREACH_SAMPLE   ?= 10000
SCANREACH_SEED     ?= 1
SCANREACH_EXEMPT   ?= tests/scanreach/enable_exempt.txt
SCANREACH_REPORT   := $(SCANREACH_DIR)/$(SCANREACH_LABEL).rpt

# Capture: test_mode high, scan_en low, resets inactive, core_clk and then
# fabric_clk pulsed once each. A shift cycle sorts the faults that capture
# misses.
SCANREACH_RUN = $(SCANREACH_TOOL) \
    $(foreach lib,$(SCANREACH_LIBS),--liberty $(lib)) \
    $(foreach lib,$(SCANREACH_MACROS),--macro-liberty $(lib)) \
    --clock core_clk --clock fabric_clk \
    --hold test_mode=1 --hold scan_en=0 --hold core_rst_n=1 --hold fabric_rst_n=1 \
    --shift scan_en --seed $(SCANREACH_SEED) --threads $(THREADS)

.PHONY: scanreach scanreach-final scanreach-ref scanreach-preview scanreach-cases \
        scanreach-redundant scanreach-redundant-case

$(SCANREACH_TOOL): tests/scanreach/scanreach.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -Wall -pthread -o $@ $<

# Fault simulation, with the bar: every enable fault detected but those
# listed in SCANREACH_EXEMPT
scanreach: $(SCANREACH_TOOL)
	@test -f $(SCANREACH_NETLIST) || { echo "SCANREACH FAIL no netlist $(SCANREACH_NETLIST)"; exit 1; }
	$(SCANREACH_RUN) --netlist $(SCANREACH_NETLIST) --label $(SCANREACH_LABEL) \
	    --patterns $(SCANREACH_PATTERNS) --sample $(SCANREACH_SAMPLE) --whole \
	    --exempt-file $(SCANREACH_EXEMPT) --report $(SCANREACH_REPORT)

scanreach-final: $(FINAL_DB)
	$(MAKE) scanreach scanreach-ref scanreach-redundant

# Good machine against the kit's cell models
# The first patterns of the fault simulation are shifted in, captured and
# shifted out in the simulator, and every output strobe and unloaded bit
# must equal the fault simulator's. SCANREACH_REF_EDIT edits the expected
# values, SCANREACH_REF_SIM_EDIT the simulator's copy of the netlist.
SCANREACH_REF_DIR      := $(SCANREACH_DIR)/$(SCANREACH_LABEL)_ref
SCANREACH_REF_PATTERNS ?= 8
SCANREACH_REF_EDIT     ?=
SCANREACH_REF_SIM_EDIT ?=
SCANREACH_REF_SIM_NETLIST = $(if $(SCANREACH_REF_SIM_EDIT),$(SCANREACH_REF_DIR)/netlist.v,$(SCANREACH_NETLIST))
scanreach-ref: $(SCANREACH_TOOL)
	@test -f $(SCANREACH_NETLIST) || { echo "SCANREACH-REF FAIL no netlist $(SCANREACH_NETLIST)"; exit 1; }
	@mkdir -p $(SCANREACH_REF_DIR)
	$(SCANREACH_RUN) --netlist $(SCANREACH_NETLIST) --patterns $(SCANREACH_PATTERNS) \
	    --reference $(SCANREACH_REF_DIR)/scanreach_ref.svh --reference-patterns $(SCANREACH_REF_PATTERNS)
	@if [ -n '$(SCANREACH_REF_EDIT)' ]; then sed -i -f $(SCANREACH_REF_EDIT) $(SCANREACH_REF_DIR)/scanreach_ref.svh; fi
	@if [ -n '$(SCANREACH_REF_SIM_EDIT)' ]; then \
	    sed -f $(SCANREACH_REF_SIM_EDIT) $(SCANREACH_NETLIST) > $(SCANREACH_REF_SIM_NETLIST); \
	    ! cmp -s $(SCANREACH_NETLIST) $(SCANREACH_REF_SIM_NETLIST) || \
	        { echo "SCANREACH-REF FAIL the edit $(SCANREACH_REF_SIM_EDIT) changed nothing"; exit 1; }; fi
	@{ echo +define+FUNCTIONAL; echo +incdir+$(SCANREACH_REF_DIR); \
	   for f in $(SCAN_MODELS) $(SCANREACH_REF_SIM_NETLIST) tests/scanreach/scanreach_ref_tb.sv; do echo $$f; done; } > $(SCANREACH_REF_DIR)/ref.f
	$(SIM_NETLIST_RUN) -f $(SCANREACH_REF_DIR)/ref.f --top scanreach_ref_tb > $(SCANREACH_REF_DIR)/ref.log 2>&1 \
	    || { grep "^SCANREACH" $(SCANREACH_REF_DIR)/ref.log || tail -20 $(SCANREACH_REF_DIR)/ref.log; exit 1; }
	@grep "^SCANREACH-REF" $(SCANREACH_REF_DIR)/ref.log
	@grep -q "^SCANREACH-REF PASS" $(SCANREACH_REF_DIR)/ref.log

# Redundancy of the exempt faults
# Each fault of SCANREACH_REDUNDANT is proved undetectable by SAT: from
# every state of the registers and every input, one capture cycle gives
# the same next state at every register and bank pin and the same outputs
# with and without it. A counterexample, an error or a proof still open
# after SCANREACH_REDUNDANT_SECONDS fails.
SCANREACH_REDUNDANT         ?= $(SCANREACH_EXEMPT)
SCANREACH_REDUNDANT_SECONDS ?= 900
SCANREACH_REDUNDANT_DIR     := $(SCANREACH_DIR)/$(SCANREACH_LABEL)_redundant
scanreach-redundant:
	@test -f $(SCANREACH_NETLIST) || { echo "REDUNDANT FAIL no netlist $(SCANREACH_NETLIST)"; exit 1; }
	@tests/scanreach/prove_redundant.sh $(SCANREACH_NETLIST) $(SCANREACH_REDUNDANT) $(STDCELL_TYP_LIB) \
	    $(SCANREACH_REDUNDANT_DIR) $(SCANREACH_REDUNDANT_SECONDS)

# Bad inputs of the proof: a detectable enable fault listed as redundant,
# and a netlist whose core clock trunk is inverted, so that every clock gate
# stands behind an inverter, which the capture models do not take
CHECK_scanreach_redundant_term_gate      := counterexample, a capture detects the fault
CHECK_scanreach_redundant_clock_inverted := selection is not empty: @inverters %co*
scanreach-redundant-case:
	@mkdir -p $(TEST_DIR)
	@tests/expect_fail.sh scanreach_redundant_term_gate $(TEST_DIR)/case_scanreach_redundant_term_gate.log \
	    $(MAKE) -s scanreach-redundant SCANREACH_REDUNDANT=tests/cases/scanreach_redundant_term_gate.txt \
	        SCANREACH_LABEL=scanreach_redundant_term_gate
	@mkdir -p $(SCANREACH_DIR)
	@sed -f tests/cases/scanreach_redundant_clock_inverted.sed $(SCANREACH_NETLIST) > $(SCANREACH_DIR)/scanreach_redundant_clock_inverted.v
	@! cmp -s $(SCANREACH_NETLIST) $(SCANREACH_DIR)/scanreach_redundant_clock_inverted.v || \
	    { echo "FAIL case scanreach_redundant_clock_inverted: the edit changed nothing"; exit 1; }
	@tests/expect_fail.sh scanreach_redundant_clock_inverted $(TEST_DIR)/case_scanreach_redundant_clock_inverted.log \
	    $(MAKE) -s scanreach-redundant SCANREACH_NETLIST=$(SCANREACH_DIR)/scanreach_redundant_clock_inverted.v \
	        SCANREACH_LABEL=scanreach_redundant_clock_inverted
	@set -e; $(foreach c,scanreach_redundant_term_gate scanreach_redundant_clock_inverted, \
	    grep -qF "$(CHECK_$(c))" $(TEST_DIR)/case_$(c).log || { echo "FAIL case $(c): the proof failed, but not on '$(CHECK_$(c))'"; exit 1; };)

# The same runs on a copy of the netlist whose gates take their test
# enable from scan_en alone, as release 2.1 builds them
scanreach-preview: $(SCANREACH_TOOL)
	@test -f $(SCANREACH_NETLIST) || { echo "SCANREACH FAIL no netlist $(SCANREACH_NETLIST)"; exit 1; }
	@mkdir -p $(SCANREACH_DIR)
	sed -f tests/scanreach/gate_test_enable_scan_en.sed $(SCANREACH_NETLIST) > $(SCANREACH_DIR)/preview.v
	@grep -q "SCE(scan_en)" $(SCANREACH_DIR)/preview.v || { echo "SCANREACH FAIL no clock gate rewired"; exit 1; }
	$(MAKE) scanreach scanreach-ref SCANREACH_NETLIST=$(SCANREACH_DIR)/preview.v SCANREACH_LABEL=$(SCANREACH_LABEL)_preview

# Bad inputs
# Each case must fail on the check named beside it and not only on another.
# The netlist cases edit a copy of SCANREACH_NETLIST, which must pass first.
SCANREACH_NETLIST_CASES := scanreach_gate_test_mode scanreach_cell_unknown
CHECK_scanreach_gate_test_mode := enable faults undetected
CHECK_scanreach_cell_unknown   := is in no Liberty file
CHECK_scanreach_no_liberty     := cannot read Liberty
CHECK_scanreach_sample_empty   := the fault sample is empty
CHECK_scanreach_ref_flipped    := SCANREACH-REF FAIL
CHECK_scanreach_ref_falling_rising := chain bits differ
scanreach-cases: scanreach
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(SCANREACH_NETLIST_CASES); do \
	    sed -f tests/cases/$$c.sed $(SCANREACH_NETLIST) > $(SCANREACH_DIR)/$$c.v; \
	    ! cmp -s $(SCANREACH_NETLIST) $(SCANREACH_DIR)/$$c.v || { echo "FAIL case $$c: the edit changed nothing"; exit 1; }; \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_$$c.log \
	        $(MAKE) -s scanreach SCANREACH_NETLIST=$(SCANREACH_DIR)/$$c.v SCANREACH_LABEL=$$c; done
	@tests/expect_fail.sh scanreach_no_liberty $(TEST_DIR)/case_scanreach_no_liberty.log \
	    $(MAKE) -s scanreach SCANREACH_LIBS=$(SCANREACH_DIR)/missing.lib SCANREACH_LABEL=scanreach_no_liberty
	@tests/expect_fail.sh scanreach_sample_empty $(TEST_DIR)/case_scanreach_sample_empty.log \
	    $(MAKE) -s scanreach SCANREACH_SAMPLE=0 SCANREACH_LABEL=scanreach_sample_empty
	@tests/expect_fail.sh scanreach_ref_flipped $(TEST_DIR)/case_scanreach_ref_flipped.log \
	    $(MAKE) -s scanreach-ref SCANREACH_REF_EDIT=tests/cases/scanreach_ref_flipped.sed SCANREACH_LABEL=scanreach_ref_flipped
	@tests/expect_fail.sh scanreach_ref_falling_rising $(TEST_DIR)/case_scanreach_ref_falling_rising.log \
	    $(MAKE) -s scanreach-ref SCANREACH_REF_SIM_EDIT=tests/cases/scanreach_ref_falling_rising.sed \
	        SCANREACH_LABEL=scanreach_ref_falling_rising
	@set -e; $(foreach c,$(SCANREACH_NETLIST_CASES) scanreach_no_liberty scanreach_sample_empty scanreach_ref_flipped \
	    scanreach_ref_falling_rising, \
	    grep -q "$(CHECK_$(c))" $(TEST_DIR)/case_$(c).log || { echo "FAIL case $(c): the check failed, but not on '$(CHECK_$(c))'"; exit 1; };)
	@$(MAKE) -s scanreach-redundant-case
	@echo "scanreach cases: every check failed on its bad input"
