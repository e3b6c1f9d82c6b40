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

.PHONY: scanreach scanreach-final scanreach-ref scanreach-preview scanreach-cases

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

scanreach-final: $(FLOW_DIR)/7_eco.odb
	$(MAKE) scanreach scanreach-ref

# Good machine against the kit's cell models
# The first patterns of the fault simulation are shifted in, captured and
# shifted out in the simulator, and every output strobe and unloaded bit
# must equal the fault simulator's.
SCANREACH_REF_DIR      := $(SCANREACH_DIR)/$(SCANREACH_LABEL)_ref
SCANREACH_REF_PATTERNS ?= 8
SCANREACH_REF_EDIT     ?=
scanreach-ref: $(SCANREACH_TOOL)
	@test -f $(SCANREACH_NETLIST) || { echo "SCANREACH-REF FAIL no netlist $(SCANREACH_NETLIST)"; exit 1; }
	@mkdir -p $(SCANREACH_REF_DIR)
	$(SCANREACH_RUN) --netlist $(SCANREACH_NETLIST) --patterns $(SCANREACH_PATTERNS) \
	    --reference $(SCANREACH_REF_DIR)/scanreach_ref.svh --reference-patterns $(SCANREACH_REF_PATTERNS)
	@if [ -n '$(SCANREACH_REF_EDIT)' ]; then sed -i -f $(SCANREACH_REF_EDIT) $(SCANREACH_REF_DIR)/scanreach_ref.svh; fi
	@{ echo +define+FUNCTIONAL; echo +incdir+$(SCANREACH_REF_DIR); \
	   for f in $(SCAN_MODELS) $(SCANREACH_NETLIST) tests/scanreach/scanreach_ref_tb.sv; do echo $$f; done; } > $(SCANREACH_REF_DIR)/ref.f
	$(SIM_NETLIST_RUN) -f $(SCANREACH_REF_DIR)/ref.f --top scanreach_ref_tb > $(SCANREACH_REF_DIR)/ref.log 2>&1 \
	    || { grep "^SCANREACH" $(SCANREACH_REF_DIR)/ref.log || tail -20 $(SCANREACH_REF_DIR)/ref.log; exit 1; }
	@grep "^SCANREACH-REF" $(SCANREACH_REF_DIR)/ref.log
	@grep -q "^SCANREACH-REF PASS" $(SCANREACH_REF_DIR)/ref.log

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
	@set -e; $(foreach c,$(SCANREACH_NETLIST_CASES) scanreach_no_liberty scanreach_sample_empty scanreach_ref_flipped, \
	    grep -q "$(CHECK_$(c))" $(TEST_DIR)/case_$(c).log || { echo "FAIL case $(c): the check failed, but not on '$(CHECK_$(c))'"; exit 1; };)
	@echo "scanreach cases: every check failed on its bad input"
