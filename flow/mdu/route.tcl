# -----------------------------------------------------------------------------
# route.tcl : detailed routing and extracted timing
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Detailed route, on the guides of the global-route stage
detailed_route -output_drc $flow_dir/6_route.drc.rpt
check_antennas -report_file $flow_dir/6_route.antenna.rpt

write_db  $flow_dir/6_route.odb
write_def $flow_dir/6_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -fields {slew fanout} -digits 3 > $flow_dir/6_route.worst.rpt
report_checks -path_delay min -scenes fast -fields {slew fanout} -digits 3 > $flow_dir/6_route.hold.rpt
