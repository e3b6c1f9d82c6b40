# -----------------------------------------------------------------------------
# views.tcl : abstract, timing model and parasitics of one corner
# -----------------------------------------------------------------------------
# Each corner is written in a session of its own that loads only that
# corner's libraries: with several corners loaded, a timing model can take
# another corner's clock-to-output delays and hide hold misses at the level
# above.

set design  $::env(DESIGN_TOP)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEW_DIR)
set_thread_count $::env(THREADS)
file mkdir $views

read_liberty $::env(STDCELL_[string toupper $corner]_LIB)
foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The model holds the block's own arcs. The constraints' driving cell would
# be counted into every input arc and the clock's latency, so it is left out
# while they are read, and the inputs are taken as ideal edges; the level
# above adds its own drivers.
set ::clock_tree_built 1
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FUNC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 0.0 [all_inputs]

# Parasitics of the routed wires, by the kit's nominal extraction rules,
# with the corner's capacitance factor as sign-off takes it
source flow/parasitics.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.$corner.nominal.spef
scale_spef $views/$design.$corner.nominal.spef $views/$design.$corner.spef $cap_scale($corner)
file delete $views/$design.$corner.nominal.spef
read_spef $views/$design.$corner.spef
write_timing_model -library_name ${design}_$corner $views/$design.$corner.lib

# Abstract, once
# The netlist view is a copy of the final netlist and the constraints are
# the written hand-off files, both placed by make.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
puts "views: $corner written to $views"
