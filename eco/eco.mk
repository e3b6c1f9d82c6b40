# -----------------------------------------------------------------------------
# eco.mk : release 1.2, the cost-ceiling flag as a metal-only change
# -----------------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/bench.patch
ECO_DESIGN  := $(ECO_DIR)/design.json

.PHONY: ci-eco signoff-eco eco-source eco-synth eco-flag eco-route eco-layout eco-gds eco-views eco-check-views eco-compare-gds eco-check-cases-gds eco-drc-extra eco-report-flag eco-report-paths eco-image

# Patched sources
# A copy of the frozen RTL, model and bench with the patches of eco/
# applied in order, and a design description that names the copy.
eco-source:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model $(ECO_SRC).new/
	@set -e; for p in $(ECO_PATCHES); do \
	    test -s $$p || { echo "FAIL eco-source: no patch $$p"; exit 1; }; \
	    patch -s -p1 -d $(ECO_SRC).new < $$p || { echo "FAIL eco-source: $$p does not apply"; exit 1; }; done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  src = sys.argv[1]; d["files"] = [src + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	  d["model"] = src + "/" + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC) $(ECO_DESIGN)
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Synthesis of the copy
# The netlist of the patched RTL, which equivalence takes as the ECO's
# synthesized netlist. The layout is not built from it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_DIR)/$(DESIGN_TOP).synth.v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_SYNTH_DIR)/inputs.stamp: FORCE
	@test -d $(ECO_SRC) || { echo "FAIL eco-synth: no $(ECO_SRC); run make eco-source"; exit 1; }
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT_LIBS) $(MACRO_LEFS),$(DESIGN_TOP))

$(ECO_SYNTH): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH): SYNTH_NETLIST = $(ECO_SYNTH)
$(ECO_SYNTH): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_SYNTH): $(ECO_SYNTH_DIR)/inputs.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_SYNTH)

# Layout of the change
# On 1.1's final database: the spare gates wired (flag), the changed nets
# routed with every other net held (route), their wiring put into the
# patched layout (splice), then the checks and the final views (finish).
ECO_STAGE_1 := eco/flag.tcl   $(FLOW_DIR)/7_eco.odb
ECO_STAGE_2 := eco/route.tcl  $(ECO_DIR)/1_flag.odb
ECO_STAGE_4 := eco/finish.tcl $(ECO_DIR)/3_splice.def

$(ECO_DIR)/1_flag.stamp: FORCE | $(FLOW_DIR)/7_eco.odb
	$(call stamp,$(ECO_STAGE_1) $(FLOW_LIB) $(SDC_FILES) $(KIT_LIBS),$(THREADS))

$(ECO_DIR)/1_flag.odb: $(ECO_DIR)/1_flag.stamp
	STAGE_IN=$(FLOW_DIR)/7_eco.odb ECO_DIR=$(ECO_DIR) $(LAYOUT_RUN) eco/flag.tcl > $(ECO_DIR)/1_flag.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/1_flag.log; exit 1; }
	@grep -E "^flag: [0-9]+ spares" $(ECO_DIR)/1_flag.log

eco-flag: $(ECO_DIR)/1_flag.odb

$(ECO_DIR)/2_route.stamp: FORCE | $(ECO_DIR)/1_flag.odb
	$(call stamp,$(ECO_STAGE_2) $(ECO_DIR)/1_flag.def $(ECO_DIR)/nets_route.txt $(ECO_DIR)/nets_tap.txt,$(THREADS) $(ECO_ROUTE_OPTIONS))

$(ECO_DIR)/2_route.def: $(ECO_DIR)/2_route.stamp
	STAGE_IN=$(ECO_DIR)/1_flag.def ECO_DIR=$(ECO_DIR) $(LAYOUT_RUN) eco/route.tcl > $(ECO_DIR)/2_route.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/2_route.log; exit 1; }
	@grep -E "^route: (window|[0-9]+ nets)" $(ECO_DIR)/2_route.log

eco-route: $(ECO_DIR)/2_route.def

$(ECO_DIR)/3_splice.def: $(ECO_DIR)/2_route.def eco/splice.py
	python3 eco/splice.py $(ECO_DIR)/1_flag.def $< $(ECO_DIR)/nets_route.txt $(ECO_DIR)/nets_tap.txt $@

$(ECO_DIR)/4_final.stamp: FORCE | $(ECO_DIR)/3_splice.def
	$(call stamp,$(ECO_STAGE_4) $(ECO_WIRING_CHECK) $(ECO_DIR)/start_cells.txt $(ECO_DIR)/dont_touch.txt $(FLOW_LIB) $(SDC_FILES) $(KIT_LIBS),$(THREADS))

$(ECO_DIR)/4_final.odb: $(ECO_DIR)/4_final.stamp
	STAGE_IN=$(ECO_DIR)/3_splice.def ECO_DIR=$(ECO_DIR) $(LAYOUT_RUN) eco/finish.tcl > $(ECO_DIR)/4_final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/4_final.log; exit 1; }
	@grep -E "^finish:" $(ECO_DIR)/4_final.log

eco-layout: $(ECO_DIR)/4_final.odb

# GDS of the change
ECO_GDS := $(ECO_DIR)/$(DESIGN_TOP).final.gds
$(ECO_GDS): $(ECO_DIR)/4_final.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" -rd layouts="$(STDCELL_GDS) $(MACRO_GDS)" \
	    -rd def_file=$(ECO_DIR)/$(DESIGN_TOP).final.def -rd top=$(DESIGN_TOP) -rd out=$@ > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco-gds: $(ECO_GDS)

# Hand-off views of the change
# The same views as 1.1's, from the ECO's final database. The abstract,
# the pin order and the constraints are compared with 1.1's.
ECO_VIEW_DIR   := $(BUILD)/views_eco
ECO_VIEW_FILES := $(subst $(VIEW_DIR)/,$(ECO_VIEW_DIR)/,$(VIEW_FILES))

$(ECO_VIEW_DIR)/$(DESIGN_TOP).%.lib: $(ECO_DIR)/4_final.odb flow/mdu/views.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	STAGE_IN=$< VIEW_CORNER=$* VIEW_DIR=$(ECO_VIEW_DIR) $(LAYOUT_RUN) flow/mdu/views.tcl > $(ECO_VIEW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(ECO_VIEW_DIR)/$*.log; exit 1; }

$(ECO_VIEW_DIR)/$(DESIGN_TOP).gds: $(ECO_GDS)
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN_TOP).v: $(ECO_DIR)/4_final.odb
	@mkdir -p $(ECO_VIEW_DIR)
	cp $(ECO_DIR)/$(DESIGN_TOP).final.v $@

$(ECO_VIEW_DIR)/$(DESIGN_TOP).pins: constraints/$(DESIGN_TOP).pins
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

$(ECO_VIEW_DIR)/$(DESIGN_TOP).%.sdc: constraints/handoff/$(DESIGN_TOP).%.sdc
	@mkdir -p $(ECO_VIEW_DIR)
	cp $< $@

eco-views: $(ECO_VIEW_FILES)

eco-check-views: eco-views views
	$(CHECK_VIEWS) $(ECO_VIEW_DIR) $(DESIGN_TOP) $(ECO_DIR)/$(DESIGN_TOP).final.def signoff/mdu_eco.toml
	@set -e; for view in lef pins func.sdc shift.sdc capture.sdc; do \
	    if cmp -s $(VIEW_DIR)/$(DESIGN_TOP).$$view $(ECO_VIEW_DIR)/$(DESIGN_TOP).$$view; then \
	        echo "same  $(DESIGN_TOP).$$view as 1.1's"; \
	    elif [ "$$view" = lef ] && python3 scripts/lef_blocks.py $(VIEW_DIR)/$(DESIGN_TOP).lef $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef; then \
	        echo "same  $(DESIGN_TOP).lef as 1.1's but for the order of its pins"; \
	    else \
	        echo "differs  $(DESIGN_TOP).$$view from 1.1's:"; diff $(VIEW_DIR)/$(DESIGN_TOP).$$view $(ECO_VIEW_DIR)/$(DESIGN_TOP).$$view | head -20; \
	    fi; done
	@mkdir -p $(TEST_DIR)
	@sed -f tests/cases/lef_strap_moved.sed $(ECO_VIEW_DIR)/$(DESIGN_TOP).lef > $(TEST_DIR)/lef_strap_moved.lef
	@tests/expect_fail.sh lef_strap_moved $(TEST_DIR)/case_lef_strap_moved.log \
	    python3 scripts/lef_blocks.py $(VIEW_DIR)/$(DESIGN_TOP).lef $(TEST_DIR)/lef_strap_moved.lef

# Masks of the change
# The two layouts compared layer by layer. Only Metal1 to Metal3 and their
# vias (GDS layers 8, 19, 10, 29 and 30) may differ.
ECO_MASK_LAYERS := 8 19 10 29 30
COMPARE_GDS = klayout -zz -r scripts/compare_gds.py -rd top=$(DESIGN_TOP) -rd allowed="$(ECO_MASK_LAYERS)"
eco-compare-gds: $(ECO_GDS) $(GDS_OUT)
	$(COMPARE_GDS) -rd before=$(GDS_OUT) -rd after=$(ECO_GDS) > $(ECO_DIR)/compare_gds.log 2>&1 \
	    || { grep -E "^(FAIL|compare)" $(ECO_DIR)/compare_gds.log || tail -5 $(ECO_DIR)/compare_gds.log; exit 1; }
	@grep -E "^(differs|compare)" $(ECO_DIR)/compare_gds.log

# The comparison fails on 1.2's layout with one Metal4 shape more
eco-check-cases-gds: $(ECO_GDS)
	@mkdir -p $(TEST_DIR)
	klayout -zz -r tests/cases/gds_metal4_added.py -rd source=$(ECO_GDS) -rd top=$(DESIGN_TOP) -rd out=$(TEST_DIR)/gds_metal4_added.gds
	@tests/expect_fail.sh gds_metal4_added $(TEST_DIR)/case_gds_metal4_added.log \
	    $(COMPARE_GDS) -rd before=$(ECO_GDS) -rd after=$(TEST_DIR)/gds_metal4_added.gds
	@grep -q "^FAIL     50/0" $(TEST_DIR)/case_gds_metal4_added.log \
	    || { echo "FAIL case gds_metal4_added: the comparison failed, but not on Metal4"; exit 1; }

# Timing of the flag
# Setup and hold slack of desc_data[46] in every scene of the flow, on the
# parasitics of the last sign-off run of the change. On 1.1's constant
# bit 47 there is no path, and the report must fail.
ECO_PARASITICS ?= $(BUILD)/signoff/mdu_eco/parasitics
REPORT_PORT_RUN = STAGE_IN=$(ECO_DIR)/4_final.odb FLOW_DIR=$(ECO_DIR) PORT_SPEF_DIR=$(ECO_PARASITICS) \
                  $(LAYOUT_RUN) scripts/report_port.tcl
eco-report-flag: $(ECO_DIR)/4_final.odb
	@test -d $(ECO_PARASITICS) || { echo "FAIL eco-report-flag: no $(ECO_PARASITICS); run the change's sign-off first"; exit 1; }
	REPORT_PORT='desc_data[46]' $(REPORT_PORT_RUN) > $(ECO_DIR)/report_flag.log 2>&1 \
	    || { grep FAIL $(ECO_DIR)/report_flag.log || tail -20 $(ECO_DIR)/report_flag.log; exit 1; }
	@grep -E "^(parasitics|port)" $(ECO_DIR)/report_flag.log
	@mkdir -p $(TEST_DIR)
	@tests/expect_fail.sh port_constant $(TEST_DIR)/case_port_constant.log \
	    env REPORT_PORT='desc_data[47]' $(REPORT_PORT_RUN)

# Worst cost-loop and predictor paths of the change, on its sign-off run's
# slow parasitics
eco-report-paths: $(ECO_DIR)/4_final.odb
	@test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef || { echo "FAIL eco-report-paths: no $(ECO_PARASITICS); run the change's sign-off first"; exit 1; }
	STAGE_IN=$< FLOW_DIR=$(ECO_DIR) PATHS_SPEF=$(ECO_PARASITICS)/slow_1p08V_125C.spef $(LAYOUT_RUN) scripts/report_paths.tcl \
	    > $(ECO_DIR)/paths.log 2>&1 || { grep FAIL $(ECO_DIR)/paths.log || tail -20 $(ECO_DIR)/paths.log; exit 1; }
	@grep -E "^(parasitics|u_(cost_select|predictor)[.a-z]*):" $(ECO_DIR)/paths.log

# Spare list of the ECO
# The list of the final layout, each spare in use marked with the net that
# it drives.
ECO_SPARES_LIST := doc/spares_1_2.csv
.PHONY: eco-spares-list eco-check-floorplan eco-check-cases
eco-spares-list: $(ECO_DIR)/4_final.odb scripts/list_spares.tcl
	STAGE_IN=$< SPARES_OUT=$(ECO_SPARES_LIST) SPARES_TARGET=$@ $(LAYOUT_RUN) scripts/list_spares.tcl \
	    > $(ECO_DIR)/spares_list.log 2>&1 || { tail -20 $(ECO_DIR)/spares_list.log; exit 1; }
	@grep -E "^spares" $(ECO_DIR)/spares_list.log

# Floorplan check of the ECO
# The spares in use by cluster, one line (south3:8 south4:8), are written
# by the ECO stage.
ECO_SPARES_USED := $(ECO_DIR)/spares_used.txt
eco-check-floorplan: $(ECO_DIR)/4_final.odb
	@test -s $(ECO_SPARES_USED) || { echo "FAIL eco-check-floorplan: no spares in use given in $(ECO_SPARES_USED)"; exit 1; }
	STAGE_IN=$< SPARES_USED="$$(cat $(ECO_SPARES_USED))" $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	    > $(ECO_DIR)/check_floorplan.log 2>&1 \
	    || { grep -E "^(pass|FAIL)" $(ECO_DIR)/check_floorplan.log || tail -40 $(ECO_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL)" $(ECO_DIR)/check_floorplan.log

# Bad inputs of the ECO's checks
# Each case spoils the ECO's final database in memory, and the check must
# then fail on the target named beside it.
CASES_ECO_FLOORPLAN := spare_half_connected
TARGET_spare_half_connected := spare_connected
eco-check-cases: $(ECO_DIR)/4_final.odb
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(CASES_ECO_FLOORPLAN); do \
	    CHECK_CASE=tests/cases/$$c.tcl tests/expect_fail.sh $$c $(TEST_DIR)/case_eco_$$c.log $(MAKE) -s eco-check-floorplan; done
	@set -e; $(foreach c,$(CASES_ECO_FLOORPLAN),grep -qE "^FAIL +$(TARGET_$(c)):" $(TEST_DIR)/case_eco_$(c).log || \
	    { echo "FAIL case $(c): the check failed, but not on $(TARGET_$(c))"; exit 1; };)
	@echo "eco cases: every check failed on its bad input"

# Bench of the patched copy
# Every run of the copy's design description once, or the one run whose
# plusargs ECO_BENCH_ARGS gives, on the copy's sources. A run passes when
# its last line is BENCH PASS.
ECO_BENCH_ARGS ?=
ECO_BENCH_LOG  ?= $(TEST_DIR)/eco_bench
ECO_BENCH_LIST := $(ECO_SRC)/bench.f

.PHONY: eco-bench
eco-bench:
	@test -f $(ECO_DESIGN) || { echo "FAIL eco-bench: no $(ECO_DESIGN), run make eco-source first"; exit 1; }
	@mkdir -p $(TEST_DIR)
	@{ grep -E '^[-+$$]' $(ECO_SRC)/tb/mdu_tb.f; \
	   python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	     files = d["files"] + d["bench"]["files"]; \
	     missing = [f for f in files if not os.path.isfile(f)]; \
	     sys.exit("FAIL eco-bench: no " + " ".join(missing)) if missing else print("\n".join(files))' \
	     $(ECO_DESIGN); } > $(ECO_BENCH_LIST)
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(ECO_DESIGN)); \
	if [ -n '$(ECO_BENCH_ARGS)' ]; then echo '$(ECO_BENCH_ARGS)'; \
	 else python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN); fi | \
	{ runs=0; \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' /=' '__-'); \
	    log=$(ECO_BENCH_LOG)_$${name}.log; \
	    if $(SIM_RUN) -f $(ECO_BENCH_LIST) --top $$top --seed 1 $$plusargs > $$log 2>&1 && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
	      echo "ECO-BENCH pass $$plusargs"; grep -E "^(FIGURE|workload )" $$log || true; \
	    else \
	      echo "ECO-BENCH FAIL $$plusargs ($$log)"; grep -m3 -E "ERROR|Error|FAIL" $$log; exit 1; \
	    fi; \
	    runs=$$((runs + 1)); \
	  done; \
	  test $$runs -gt 0 || { echo "FAIL eco-bench: no run in $(ECO_DESIGN)"; exit 1; }; \
	  echo "ECO-BENCH PASS $$runs runs"; }

# Bad inputs of the patched bench
# Each case is one more patch on a copy of its own, and the ties run must
# then fail on the check named beside it and not only on another.
CASES_ECO_BENCH := field_cost_high
CHECK_field_cost_high := above the bound 40831

.PHONY: eco-check-cases-bench
eco-check-cases-bench:
	@mkdir -p $(TEST_DIR)
	@set -e; for c in $(CASES_ECO_BENCH); do \
	    copy="ECO_SRC=$(TEST_DIR)/eco_case_$$c ECO_DESIGN=$(TEST_DIR)/eco_case_$$c.json"; \
	    $(MAKE) -s eco-source $$copy ECO_PATCHES="$(ECO_PATCHES) tests/cases/$$c.patch" > /dev/null; \
	    tests/expect_fail.sh $$c $(TEST_DIR)/case_eco_$$c.log $(MAKE) -s eco-bench $$copy \
	        ECO_BENCH_ARGS=+test=ties ECO_BENCH_LOG=$(TEST_DIR)/case_$$c; done
	@set -e; $(foreach c,$(CASES_ECO_BENCH),grep -q "$(CHECK_$(c))" $(TEST_DIR)/case_$(c)_test-ties.log || \
	    { echo "FAIL case $(c): the run failed, but not on '$(CHECK_$(c))'"; exit 1; };)
	@echo "eco bench cases: every run failed on its bad input"

# The kit's extra DRC rules on the change's layout, once, as for 1.1
eco-drc-extra: $(ECO_GDS)
	@mkdir -p $(BUILD)/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/mdu_eco.toml > $(BUILD)/signoff/mdu_eco.extra_rules.toml
	@grep -q '^extra_rules = true$$' $(BUILD)/signoff/mdu_eco.extra_rules.toml || { echo "FAIL eco-drc-extra: no extra_rules setting to turn on"; exit 1; }
	signoff run $(BUILD)/signoff/mdu_eco.extra_rules.toml --only drc --out $(BUILD)/signoff/drc_extra_eco

# Checks of every landing on the change
# The patches applied, then the ECO's lock, design and bench checks, the
# patched bench in the simulator and its bad input.
ci-eco: eco-source
	signoff run signoff/mdu_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco
	$(MAKE) eco-bench eco-check-cases-bench

# The change from 1.1's final database, its own checks, then the sign-off
# command on its configuration
ECO_TEST_DIR := $(BUILD)/tests/eco
signoff-eco: eco-source
	$(MAKE) eco-synth eco-gds eco-check-views eco-compare-gds eco-check-floorplan eco-check-cases eco-check-cases-gds \
	    eco-bench eco-check-cases-bench eco-spares-list
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).final.v SCAN_DIR=$(BUILD)/scan_eco
	$(MAKE) xcheck RTL_FILES="$(ECO_RTL_FILES)" TEST_DIR=$(ECO_TEST_DIR)
	signoff run signoff/mdu_eco.toml
	$(MAKE) eco-report-flag eco-report-paths

# Picture of the change
# The south centre of the final layout, from the output register to the
# flag's pin, with the changed nets highlighted.
ECO_IMAGE := $(BUILD)/layout_eco.png
$(ECO_IMAGE): $(ECO_DIR)/4_final.odb scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	    IMAGE_DEF=$(ECO_DIR)/$(DESIGN_TOP).final.def IMAGE_OUT=$@ \
	    IMAGE_NET_LISTS="$(ECO_DIR)/nets_route.txt $(ECO_DIR)/nets_tap.txt" \
	    IMAGE_AREA="1456 0 1892 245" IMAGE_RESOLUTION=0.35 \
	    openroad -gui -no_init -exit scripts/eco_image.tcl > $(BUILD)/image_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/image_eco.log; exit 1; }
	@grep -E "^image" $(BUILD)/image_eco.log

eco-image: $(ECO_IMAGE)
