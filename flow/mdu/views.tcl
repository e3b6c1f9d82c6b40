# -----------------------------------------------------------------------------
# views.tcl : abstract, timing model, parasitics and constraints of one corner
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

# Parasitics and timing of this corner alone
# With several corners in one session a model can take another corner's
# delays, so each corner gets a session of its own.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.$corner.spef
read_spef -corner $corner $views/$design.$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $views/$design.$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_sdc -map_hpins $views/$design.sdc
}
