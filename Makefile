# -----------------------------------------------------------------------------
# Makefile : synthesis, layout stages, hand-off views and sign-off
# -----------------------------------------------------------------------------

DESIGN_TOP    := mdu
BUILD         := build
FLOW_DIR      := $(BUILD)/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(FLOW_DIR)/$(DESIGN_TOP).synth.v
THREADS       ?= 8

# Release 2.4 is a metal-only change on release 2.3's layout, L25. The
# layout stages build L25 from release 2.3's RTL, a copy of rtl/ with
# eco/base_2_3.patch applied, which takes release 2.4's change out again.
# The change is then wired from spare cells on the routed layout (stage
# 8_metal, flow/mdu/metal_eco.tcl) and made alike in the synthesized
# netlist (scripts/patch_synth.py), which sign-off compares with the RTL
# and with the layout.
BASE_DIR       := $(FLOW_DIR)/base
BASE_PATCH     := eco/base_2_3.patch
BASE_NETLIST   := $(FLOW_DIR)/$(DESIGN_TOP).base.v
FINAL_STAGE    := 8_metal
FINAL_DB       := $(FLOW_DIR)/$(FINAL_STAGE).odb

# Kit views
# The views are those of the kit's platform in the open flow, which sign-off
# reads too. Its technology LEF differs from the kit's own in the via rules
# of the top metals.
FLOW_HOME        ?= /opt/orfs/flow
PLATFORM         := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS           := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF         := $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_LEF      := $(PLATFORM)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LEFS       := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
MACRO_SLOW_LIBS  := $(foreach m,$(MACROS),$(PLATFORM)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS  := $(foreach m,$(MACROS),$(PLATFORM)/lib/$(m)_fast_1p32V_m55C.lib)
MACRO_TYP_LIBS   := $(foreach m,$(MACROS),$(PLATFORM)/lib/$(m)_typ_1p20V_25C.lib)
MACRO_GDS        := $(foreach m,$(MACROS),$(PLATFORM)/gds/$(m).gds)
STDCELL_GDS      := $(PLATFORM)/gds/sg13g2_stdcell.gds
RCX_RULES        := $(PLATFORM)/IHP_rcx_patterns.rules
KIT_LIBS         := $(STDCELL_SLOW_LIB) $(STDCELL_FAST_LIB) $(STDCELL_TYP_LIB) \
                    $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) $(MACRO_TYP_LIBS)

# Sources and constraints
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FUNC        := constraints/mdu_162.func.sdc
SDC_SHIFT       := constraints/mdu.shift.sdc
SDC_CAPTURE     := constraints/mdu.capture.sdc
SDC_FILES       := $(wildcard constraints/*.sdc)
SIGNOFF_SDC_DIR := /opt/signoff
BASE_RTL_FILES  := $(patsubst rtl/%,$(BASE_DIR)/rtl/%,$(RTL_FILES))

export DESIGN_TOP FLOW_DIR SYNTH_DIR SYNTH_NETLIST THREADS RTL_FILES SDC_FUNC SDC_SHIFT SDC_CAPTURE SIGNOFF_SDC_DIR
export TECH_LEF STDCELL_LEF MACRO_LEFS STDCELL_SLOW_LIB STDCELL_FAST_LIB STDCELL_TYP_LIB
export MACRO_SLOW_LIBS MACRO_FAST_LIBS MACRO_TYP_LIBS RCX_RULES

include tools/tools.mk
include tests/tests.mk
include tests/scan/scan.mk
include tests/scanreach/scanreach.mk
include tests/decision/decision.mk
include tests/predictor/predictor.mk
include tests/banks/banks.mk

FLOW_LIB := flow/setup.tcl flow/scan.tcl flow/parasitics.tcl $(LAYOUT_HOOKS)

.PHONY: study check-cases-study decks density-report report-paths-signoff report-insertion report-insertion-signoff all ci synth floorplan pdn place cts grt route clock-eco eco metal gds metal-image views image placement-image clock-image spares-list ci-flow signoff check-flow check-floorplan check-clock check-views check-views-case report-paths scan-sim-final equiv equiv-synth equiv-synth-case metal-case metal-nets metal-nets-case early clean FORCE
all: gds views image

# Content stamps
# A stamp holds the hash of a stage's inputs and its settings. It is written
# anew only when that hash changes, so a stage is redone only when the
# content of its inputs changes, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
# Release 2.3's RTL, which the layout is built from, then the change of
# release 2.4 made in its netlist
$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(BASE_PATCH) $(SDC_FILES) tools/synth.tcl $(KIT_LIBS) $(MACRO_LEFS),$(DESIGN_TOP))

$(BASE_NETLIST): $(SYNTH_DIR)/inputs.stamp
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $(BASE_DIR)
	mkdir -p $(BASE_DIR) && cp -r rtl $(BASE_DIR)/
	patch -s -p1 -d $(BASE_DIR) < $(BASE_PATCH)
	RTL_FILES="$(BASE_RTL_FILES)" SYNTH_NETLIST=$@ $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

$(SYNTH_NETLIST): $(BASE_NETLIST) scripts/patch_synth.py
	python3 scripts/patch_synth.py $< $@

synth: $(SYNTH_NETLIST)

# Layout stages: name, script, database before it
STAGE_1_floorplan := flow/mdu/floorplan.tcl constraints/mdu.pins $(BASE_NETLIST)
STAGE_2_pdn       := flow/mdu/pdn.tcl       $(FLOW_DIR)/1_floorplan.odb
STAGE_3_place     := flow/mdu/place.tcl     $(FLOW_DIR)/2_pdn.odb
STAGE_4_cts       := flow/mdu/cts.tcl       $(FLOW_DIR)/3_place.odb
STAGE_5_grt       := flow/mdu/grt.tcl       $(FLOW_DIR)/4_cts.odb
STAGE_6_route     := flow/mdu/route.tcl     $(FLOW_DIR)/5_grt.odb
STAGE_6_clock     := flow/mdu/clock_eco.tcl flow/ports.tcl $(FLOW_DIR)/6_route.odb
STAGE_7_eco       := flow/mdu/eco.tcl       flow/finish.tcl $(FLOW_DIR)/6_clock.odb
STAGE_8_metal     := flow/mdu/metal_eco.tcl flow/finish.tcl $(FLOW_DIR)/7_eco.odb

define layout_stage
$(FLOW_DIR)/$(1).stamp: FORCE | $(lastword $(STAGE_$(1)))
	$$(call stamp,$$(STAGE_$(1)) $(FLOW_LIB) $(SDC_FILES) $(KIT_LIBS),$(THREADS))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	STAGE_IN=$(lastword $(STAGE_$(1))) $$(LAYOUT_RUN) $(firstword $(STAGE_$(1))) > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(foreach stage,1_floorplan 2_pdn 3_place 4_cts 5_grt 6_route 6_clock 7_eco 8_metal,$(eval $(call layout_stage,$(stage))))

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
grt:       $(FLOW_DIR)/5_grt.odb
route:     $(FLOW_DIR)/6_route.odb
clock-eco: $(FLOW_DIR)/6_clock.odb
eco:       $(FLOW_DIR)/7_eco.odb
metal:     $(FINAL_DB)

# GDS
# The routed DEF is merged with the cells' and banks' own layouts.
GDS_OUT := $(FLOW_DIR)/$(DESIGN_TOP).final.gds
$(GDS_OUT): $(FINAL_DB) scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd map_file=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" -rd layouts="$(STDCELL_GDS) $(MACRO_GDS)" \
	    -rd def_file=$(FLOW_DIR)/$(DESIGN_TOP).final.def -rd top=$(DESIGN_TOP) -rd out=$@ > $(FLOW_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

gds: $(GDS_OUT)

# Hand-off views
# One folder holds them all: the merged GDS, the final netlist with its scan
# chains, the abstract, the written pin order, each mode's hand-off
# constraints (functional, scan shift and scan capture), and a timing model
# and SPEF for each corner.
VIEW_DIR   := $(BUILD)/views
VIEW_FILES := $(foreach corner,slow fast typ,$(VIEW_DIR)/$(DESIGN_TOP).$(corner).lib) \
              $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP).pins \
              $(VIEW_DIR)/$(DESIGN_TOP).func.sdc $(VIEW_DIR)/$(DESIGN_TOP)_162.func.sdc \
              $(VIEW_DIR)/$(DESIGN_TOP).shift.sdc $(VIEW_DIR)/$(DESIGN_TOP).capture.sdc

$(VIEW_DIR)/$(DESIGN_TOP).%.lib: $(FINAL_DB) flow/mdu/views.tcl flow/parasitics.tcl
	@mkdir -p $(VIEW_DIR)
	STAGE_IN=$< VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) $(LAYOUT_RUN) flow/mdu/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(GDS_OUT)
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The last stage writes the final netlist beside its database
$(VIEW_DIR)/$(DESIGN_TOP).v: $(FINAL_DB)
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/$(DESIGN_TOP).final.v $@

$(VIEW_DIR)/$(DESIGN_TOP).pins: constraints/$(DESIGN_TOP).pins
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).%.sdc: constraints/handoff/$(DESIGN_TOP).%.sdc
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The 162 MHz grade's functional constraints differ from the 135 MHz ones
# in the core clock's period alone, so they are written from them.
$(VIEW_DIR)/$(DESIGN_TOP)_162.func.sdc: constraints/handoff/$(DESIGN_TOP).func.sdc
	@mkdir -p $(VIEW_DIR)
	sed -e 's/^# $(DESIGN_TOP).func.sdc : hand-off constraints of the block, functional mode$$/# $(DESIGN_TOP)_162.func.sdc : hand-off constraints, functional mode at 162 MHz/' \
	    -e 's/^set core_period   7.407$$/set core_period   6.173/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 2 || { echo "FAIL views: $@ differs from $< in other than its title and period"; exit 1; }

views: $(VIEW_FILES)

# Every view against the others, the layout and the pin order; the hand-off
# constraints are read on the netlist by the static timing tool
STA ?= sta
CHECK_VIEWS = env STA="$(STA)" python3 scripts/check_views.py
check-views: views
	$(CHECK_VIEWS) $(VIEW_DIR) $(DESIGN_TOP) $(FLOW_DIR)/$(DESIGN_TOP).final.def signoff/$(DESIGN_TOP).toml
	$(CHECK_VIEWS) $(VIEW_DIR) $(DESIGN_TOP) $(FLOW_DIR)/$(DESIGN_TOP).final.def signoff/$(DESIGN_TOP)_162.toml

# Each case spoils one view in a copy of the folder whose other views are
# links, after the real views have passed.
VIEW_CASES := view_pin_renamed:$(DESIGN_TOP).fast.lib view_pins_swapped:$(DESIGN_TOP).lef \
              view_budget_removed:$(DESIGN_TOP).func.sdc view_removal_unchecked:$(DESIGN_TOP).capture.sdc view_plain_flop:$(DESIGN_TOP).v
check-views-case: check-views
	@set -e; for pair in $(VIEW_CASES); do \
	    name=$${pair%%:*}; view=$${pair#*:}; folder=$(BUILD)/tests/bad_views_$$name; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    for file in $(abspath $(VIEW_DIR))/$(DESIGN_TOP).*; do ln -s $$file $$folder/; done; \
	    rm $$folder/$$view && sed -f tests/cases/$$name.sed $(VIEW_DIR)/$$view > $$folder/$$view; \
	    if cmp -s $(VIEW_DIR)/$$view $$folder/$$view; then echo "FAIL case $$name: $$view unchanged"; exit 1; fi; \
	    tests/expect_fail.sh $$name $(BUILD)/tests/case_$$name.log \
	        $(CHECK_VIEWS) $$folder $(DESIGN_TOP) $(FLOW_DIR)/$(DESIGN_TOP).final.def signoff/$(DESIGN_TOP).toml; \
	done
	@echo "cases: the views check failed on every spoiled view"

# Picture of the routed layout
IMAGE := $(BUILD)/layout.png
$(IMAGE): $(FINAL_DB) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	    IMAGE_DEF=$(FLOW_DIR)/$(DESIGN_TOP).final.def IMAGE_OUT=$@ openroad -no_init -exit scripts/layout_image.tcl > $(BUILD)/image.log 2>&1

image: $(IMAGE)

# Picture of release 2.4's change
# The west edge from the AHB slave's response register to the spare cluster
# ahb0, with the nets that the metal-only stage routed again highlighted.
METAL_IMAGE := $(BUILD)/layout_metal.png
$(METAL_IMAGE): $(FINAL_DB) scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	    IMAGE_DEF=$(FLOW_DIR)/$(DESIGN_TOP).final.def IMAGE_OUT=$@ IMAGE_NET_LISTS=$(FLOW_DIR)/8_metal.nets \
	    IMAGE_AREA="0 230 200 500" IMAGE_RESOLUTION=0.25 \
	    openroad -gui -no_init -exit scripts/eco_image.tcl > $(BUILD)/image_metal.log 2>&1 \
	    || { tail -20 $(BUILD)/image_metal.log; exit 1; }
	@grep -E "^image" $(BUILD)/image_metal.log

metal-image: $(METAL_IMAGE)

# Picture of the placed cells by unit
PLACEMENT_DEF   := $(FLOW_DIR)/3_place.def
PLACEMENT_IMAGE := $(BUILD)/placement.png
$(PLACEMENT_IMAGE): $(FLOW_DIR)/3_place.odb scripts/placement_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	    IMAGE_DEF=$(PLACEMENT_DEF) IMAGE_OUT=$@ openroad -gui -no_init -exit scripts/placement_image.tcl > $(BUILD)/placement_image.log 2>&1 \
	    || { tail -20 $(BUILD)/placement_image.log; exit 1; }
	@grep -E "^unit" $(BUILD)/placement_image.log

placement-image: $(PLACEMENT_IMAGE)

# Picture of the routed clock trees
CLOCK_IMAGE := $(BUILD)/clock.png
$(CLOCK_IMAGE): $(FINAL_DB) scripts/clock_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(MACRO_LEFS)" \
	    IMAGE_DEF=$(FLOW_DIR)/$(DESIGN_TOP).final.def IMAGE_OUT=$@ openroad -gui -no_init -exit scripts/clock_image.tcl > $(BUILD)/clock_image.log 2>&1 \
	    || { tail -20 $(BUILD)/clock_image.log; exit 1; }
	@grep "^clock nets" $(BUILD)/clock_image.log

clock-image: $(CLOCK_IMAGE)

# List of the spare cells, from the final layout
# The list is committed. A fresh one from the same layout is the same file,
# so after this target git shows no change to it.
SPARES_LIST := doc/spares.csv
spares-list: $(FINAL_DB) scripts/list_spares.tcl
	STAGE_IN=$< SPARES_OUT=$(SPARES_LIST) $(LAYOUT_RUN) scripts/list_spares.tcl > $(FLOW_DIR)/spares_list.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/spares_list.log; exit 1; }
	@grep -E "^spares" $(FLOW_DIR)/spares_list.log

# Checks of the placed design
check-flow: $(FLOW_DIR)/3_place.odb
	STAGE_IN=$< $(LAYOUT_RUN) flow/mdu/check.tcl > $(FLOW_DIR)/check.log 2>&1 || { tail -40 $(FLOW_DIR)/check.log; exit 1; }
	@grep -E "^check" $(FLOW_DIR)/check.log

check-floorplan: $(FLOW_DIR)/3_place.odb
	STAGE_IN=$< $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL)" $(FLOW_DIR)/check_floorplan.log

# Clock arrival at the port registers, on the tree or the routed design
CLOCK_STAGE ?= $(FINAL_STAGE)
check-clock: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	STAGE_IN=$< $(LAYOUT_RUN) scripts/check_clock_skew.tcl > $(FLOW_DIR)/check_clock_$(CLOCK_STAGE).log 2>&1 \
	    || { grep -E "^(parasitics|pass|FAIL|clock skew)" $(FLOW_DIR)/check_clock_$(CLOCK_STAGE).log || tail -20 $(FLOW_DIR)/check_clock_$(CLOCK_STAGE).log; exit 1; }
	@grep -E "^(parasitics|pass|FAIL|clock skew)" $(FLOW_DIR)/check_clock_$(CLOCK_STAGE).log

# Equivalence of the placed netlist with the RTL it is built from
# (release 2.3's), and of the synthesized netlist with the change made in
# it with the RTL
equiv: $(FLOW_DIR)/3_place.odb
	RTL_FILES="$(BASE_RTL_FILES)" $(EQUIV_RUN) $(FLOW_DIR)/3_place.v $(FLOW_DIR)/equiv

EQUIV_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SYNTH_DIR     ?= $(FLOW_DIR)/equiv_synth
equiv-synth: $(EQUIV_SYNTH_NETLIST)
	$(EQUIV_RUN) $(EQUIV_SYNTH_NETLIST) $(EQUIV_SYNTH_DIR) \
	    || { echo "FAIL equiv-synth: $(EQUIV_SYNTH_NETLIST) is not proved equal to the RTL"; exit 1; }

# The synthesized netlist without the change must differ from the RTL: the
# proof finds the difference, and does not merely stop.
equiv-synth-case: $(BASE_NETLIST)
	@mkdir -p $(TEST_DIR)
	tests/expect_fail.sh equiv_synth_unchanged $(TEST_DIR)/case_equiv_synth_unchanged.log \
	    $(MAKE) -s equiv-synth EQUIV_SYNTH_NETLIST=$(BASE_NETLIST) EQUIV_SYNTH_DIR=$(TEST_DIR)/equiv_synth_unchanged
	@grep -q "FAIL equivalence: the netlist differs from the RTL at output ahb_hresp" $(TEST_DIR)/case_equiv_synth_unchanged.log \
	    || { echo "FAIL case equiv_synth_unchanged: the proof found no difference at ahb_hresp"; exit 1; }

# Constraints and taps of the placed design against the limits
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/$(DESIGN_TOP).early
	signoff run signoff/$(DESIGN_TOP)_162.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/$(DESIGN_TOP)_162.early

# The metal-only stage on a layout whose spare has moved: its check that
# no cell changed must fail
metal-case: $(FLOW_DIR)/7_eco.odb
	@mkdir -p $(TEST_DIR)
	STAGE_IN=$< CHECK_CASE=tests/cases/spare_moved.tcl tests/expect_fail.sh spare_moved $(TEST_DIR)/case_spare_moved.log \
	    $(LAYOUT_RUN) $(firstword $(STAGE_8_metal))
	@grep -q "FAIL metal eco: 1 cells added, removed, moved or resized: spare_ahb0_a21oi_0" $(TEST_DIR)/case_spare_moved.log \
	    || { echo "FAIL case spare_moved: the stage did not fail on the moved spare"; exit 1; }

# Release 2.3's DEF against the final one, net by net: only the nets that
# the metal-only stage routed again may differ; then the same with one of
# them left off the list
metal-nets: $(FINAL_DB) scripts/compare_def_nets.py
	python3 scripts/compare_def_nets.py $(FLOW_DIR)/$(DESIGN_TOP).base.def $(FLOW_DIR)/$(DESIGN_TOP).final.def \
	    $(FLOW_DIR)/8_metal.nets > $(FLOW_DIR)/metal_nets.log 2>&1 || { cat $(FLOW_DIR)/metal_nets.log; exit 1; }
	@grep -E "^(changed|def-nets|PASS)" $(FLOW_DIR)/metal_nets.log

metal-nets-case: metal-nets
	@mkdir -p $(TEST_DIR)
	sed -f tests/cases/metal_net_dropped.sed $(FLOW_DIR)/8_metal.nets > $(TEST_DIR)/metal_net_dropped.nets
	@! cmp -s $(FLOW_DIR)/8_metal.nets $(TEST_DIR)/metal_net_dropped.nets || { echo "FAIL case metal_net_dropped: the list is unchanged"; exit 1; }
	tests/expect_fail.sh metal_net_dropped $(TEST_DIR)/case_metal_net_dropped.log python3 scripts/compare_def_nets.py \
	    $(FLOW_DIR)/$(DESIGN_TOP).base.def $(FLOW_DIR)/$(DESIGN_TOP).final.def $(TEST_DIR)/metal_net_dropped.nets
	@grep -q "FAIL def-nets: 1 changed nets not in" $(TEST_DIR)/case_metal_net_dropped.log \
	    || { echo "FAIL case metal_net_dropped: the comparison did not name the dropped net"; exit 1; }

ci-flow: place check-flow equiv equiv-synth equiv-synth-case early check-floorplan scan-sim xcheck bench-random bench-crossing bench-testmode
	$(MAKE) check-clock CLOCK_STAGE=4_cts
	$(MAKE) check-cases

# Scan flush of the final netlist, on the chains stitched at placement
scan-sim-final: $(FINAL_DB)
	$(MAKE) scan-sim SCAN_NETLIST=$(FLOW_DIR)/$(DESIGN_TOP).final.v

# Everything from a clean checkout: layout, views, the project's own checks
# of the final layout, then the sign-off command
signoff: $(SYNTH_NETLIST) gds views image metal-case metal-nets metal-nets-case check-views check-views-case check-clock report-paths check-cases-study scan-sim-final scanreach-final scanreach-cases xcheck \
         bench-random bench-crossing bench-testmode bench-testmode-case decision-equiv decision-equiv-case \
         predictor-equiv predictor-equiv-case banks-equiv banks-equiv-case
	signoff run signoff/$(DESIGN_TOP).toml
	signoff run signoff/$(DESIGN_TOP)_162.toml
	$(MAKE) correlate check-cases-correlate

clean:
	rm -rf $(FLOW_DIR)

# Checks of every landing
# Sources, bench, coverage and mutants, then the flow through global
# placement with its own checks, the scan flush, the reset check, the
# crossing bench and the test_mode bench.
ci:
	signoff run signoff/mdu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function
	signoff run signoff/mdu_162.toml --only lock,design --out $(BUILD)/signoff/ci_162
	$(MAKE) bench check-cases-bench-patch bench-testmode-case banks-equiv banks-equiv-case
	$(MAKE) ci-flow THREADS=8

# Worst cost-loop and predictor paths of the final layout
# at each grade's period, in reports named by the grade
PATHS_GRADES := mdu:constraints/mdu.func.sdc mdu_162:constraints/mdu_162.func.sdc
report-paths: $(FINAL_DB)
	@set -e; for pair in $(PATHS_GRADES); do grade=$${pair%%:*}; log=$(FLOW_DIR)/paths.$$grade.log; \
	    STAGE_IN=$< PATHS_GRADE=$$grade SDC_FUNC=$${pair#*:} $(LAYOUT_RUN) scripts/report_paths.tcl > $$log 2>&1 \
	        || { grep FAIL $$log || tail -20 $$log; exit 1; }; \
	    echo "grade $$grade:"; grep -E "^(parasitics|u_(cost_select|predictor)[.a-z]*):" $$log; done

# The same paths on the slow-corner parasitics of the last sign-off run
SIGNOFF_SPEF := $(BUILD)/signoff/$(DESIGN_TOP)/parasitics/slow_1p08V_125C.spef
report-paths-signoff: $(FINAL_DB)
	@test -f $(SIGNOFF_SPEF) || { echo "FAIL report-paths-signoff: no $(SIGNOFF_SPEF); run the sign-off first"; exit 1; }
	$(MAKE) report-paths PATHS_SPEF=$(SIGNOFF_SPEF)

# Setup slack of every endpoint by path class, at the slow corner and the
# period of SDC_FUNC, on a routed layout and optionally sign-off's SPEF
STUDY_DB   ?= $(FINAL_DB)
STUDY_SPEF ?=
STUDY_OUT  ?= $(BUILD)/study/$(basename $(notdir $(SDC_FUNC)))
study: $(STUDY_DB)
	@mkdir -p $(dir $(STUDY_OUT))
	STAGE_IN=$(STUDY_DB) STUDY_SPEF=$(STUDY_SPEF) STUDY_OUT=$(STUDY_OUT) $(LAYOUT_RUN) scripts/report_classes.tcl \
	    > $(STUDY_OUT).log 2>&1 || { grep FAIL $(STUDY_OUT).log || tail -20 $(STUDY_OUT).log; exit 1; }
	@grep -E "^(class|histogram all|bank|enable)" $(STUDY_OUT).log

# The class report on a layout whose banks have lost their clock
check-cases-study: $(STUDY_DB)
	@mkdir -p $(TEST_DIR)
	CHECK_CASE=tests/cases/bank_clock_removed.tcl tests/expect_fail.sh bank_clock_removed $(TEST_DIR)/case_bank_clock_removed.log \
	    $(MAKE) -s study STUDY_OUT=$(TEST_DIR)/study_bank_clock_removed

# Core clock insertion delay by part of the tree: trunk, branches, gates and
# leaves, by corner, on the final layout or on the tree of INSERTION_STAGE
INSERTION_STAGE    ?= $(FINAL_STAGE)
INSERTION_SPEF_DIR ?=
INSERTION_LOG      := $(FLOW_DIR)/insertion_$(INSERTION_STAGE).log
report-insertion: $(FLOW_DIR)/$(INSERTION_STAGE).odb
	STAGE_IN=$< INSERTION_SPEF_DIR=$(INSERTION_SPEF_DIR) $(LAYOUT_RUN) scripts/report_insertion.tcl > $(INSERTION_LOG) 2>&1 \
	    || { grep FAIL $(INSERTION_LOG) || tail -20 $(INSERTION_LOG); exit 1; }
	@grep -E "^(parasitics|group|all|ports|west|east|insertion)" $(INSERTION_LOG)

# The same on the three corners' parasitics of the last sign-off run. A
# layout rebuilt after that run no longer matches them.
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics
report-insertion-signoff: $(FINAL_DB)
	@test -d $(SIGNOFF_PARASITICS) || { echo "FAIL report-insertion-signoff: no $(SIGNOFF_PARASITICS); run the sign-off first"; exit 1; }
	@for spef in $(SIGNOFF_PARASITICS)/*.spef; do test $$spef -nt $(FLOW_DIR)/$(DESIGN_TOP).final.def \
	    || { echo "FAIL report-insertion-signoff: $$spef is older than the layout; run the sign-off again"; exit 1; }; done
	$(MAKE) report-insertion INSERTION_STAGE=$(FINAL_STAGE) INSERTION_SPEF_DIR=$(SIGNOFF_PARASITICS)

# The kit's extra DRC rules and its density rules on a routed layout, by
# the study configuration signoff/mdu_decks.toml, run for the drc check alone
# with an output folder of its own. DECKS_LAYOUT holds the layout's netlist,
# DEF and GDS; DECKS_LABEL names the run. It takes over an hour and is no
# part of CI or make signoff.
DECKS_LAYOUT ?= $(FLOW_DIR)
DECKS_LABEL  ?= flow
decks:
	@for f in mdu.synth.v mdu.final.def mdu.final.gds; do test -f $(DECKS_LAYOUT)/$$f \
	    || { echo "FAIL decks: no $(DECKS_LAYOUT)/$$f"; exit 1; }; done
	signoff run signoff/$(DESIGN_TOP)_decks.toml --only drc --out $(BUILD)/signoff/decks_$(DECKS_LABEL) -D layout=$(DECKS_LAYOUT)

# Density of each layer of the final GDS over the die, inside and outside the
# SRAMs, and the fill that the kit's minimum densities ask of the chip
density-report: $(GDS_OUT) scripts/report_density.py
	$(PYTHON_EXE) scripts/report_density.py $(GDS_OUT) > $(FLOW_DIR)/density.rpt || { cat $(FLOW_DIR)/density.rpt; exit 1; }

# =============================================================================
# Flow against sign-off parasitics
# =============================================================================
# Setup slack at slow and hold slack at fast, endpoint by endpoint, on one
# routed layout with the flow's parasitics and with sign-off's SPEF of the
# same layout, at the period of SDC_FUNC. CORRELATE_FLOW=nominal times the
# flow's side with one extraction for every corner, as release 2.1's routed
# repair saw it.
.PHONY: correlate check-cases-correlate
CORRELATE_DB       ?= $(FINAL_DB)
CORRELATE_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN_TOP)_162/parasitics
CORRELATE_FLOW     ?= flow
CORRELATE_OUT      ?= $(BUILD)/correlation/$(CORRELATE_FLOW)
correlate: $(CORRELATE_DB)
	@mkdir -p $(CORRELATE_OUT)
	STAGE_IN=$(CORRELATE_DB) CORRELATE_SPEF_DIR=$(CORRELATE_SPEF_DIR) CORRELATE_FLOW=$(CORRELATE_FLOW) \
	    CORRELATE_OUT=$(CORRELATE_OUT) $(LAYOUT_RUN) scripts/correlate_slack.tcl > $(CORRELATE_OUT).log 2>&1 \
	    || { grep FAIL $(CORRELATE_OUT).log || tail -20 $(CORRELATE_OUT).log; exit 1; }
	@grep -E "^(match|correlation|class)" $(CORRELATE_OUT).log

# The correlation without sign-off's files, and on files of another routing
check-cases-correlate: $(CORRELATE_DB)
	@mkdir -p $(TEST_DIR)
	tests/expect_fail.sh parasitics_missing $(TEST_DIR)/case_parasitics_missing.log \
	    $(MAKE) -s correlate CORRELATE_SPEF_DIR=$(TEST_DIR)/no_parasitics CORRELATE_OUT=$(TEST_DIR)/correlate_missing
	CHECK_CASE=tests/cases/parasitics_spoiled.tcl tests/expect_fail.sh parasitics_spoiled $(TEST_DIR)/case_parasitics_spoiled.log \
	    $(MAKE) -s correlate CORRELATE_OUT=$(TEST_DIR)/correlate_spoiled

# Clock skew across the scan hops of the final layout at fast, with and
# without the hold repair's delay cells on them
.PHONY: report-hop-skew
report-hop-skew: $(FINAL_DB)
	STAGE_IN=$< $(LAYOUT_RUN) scripts/report_hop_skew.tcl > $(FLOW_DIR)/hop_skew.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/hop_skew.log; exit 1; }
	@grep -E "^hops" $(FLOW_DIR)/hop_skew.log
