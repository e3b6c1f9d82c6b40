# -----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and proof tools
# -----------------------------------------------------------------------------

# Synthesis
SYNTH_RUN    = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
SYNTH_REF    = gatesyn ref --top $(DESIGN_TOP) --threads $(THREADS) \
               $(foreach lib,$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
               --remove-port scan_out

# Layout: one Tcl script a stage, run to its end
LAYOUT_RUN   = laypnr -exit

# Equivalence of a layout netlist with the RTL
EQUIV_RUN    = tools/equiv.sh

# Simulation, and its netlist runs without the cells' timing blocks
SIM_RUN          = poppy sim --threads 4 --build-threads 4
SIM_NETLIST_RUN  = $(SIM_RUN) -nospecify

# Random start of the design's state; the draw's number follows
SIM_RANDOM_START = --two-state-module $(DESIGN_TOP) --two-state=random:

# Layout hooks: the layout tool's own commands, which the flow's stages source
LAYOUT_HOOKS = tools/routed_repair.tcl tools/clock_layers.tcl
export LAYOUT_HOOKS
