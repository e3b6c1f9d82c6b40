# -----------------------------------------------------------------------------
# route.tcl : detailed routing and extracted timing
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)

# Detailed route, on the guides of the global-route stage
detailed_route -output_drc $flow_dir/6_route.drc.rpt
check_antennas -report_file $flow_dir/6_route.antenna.rpt

write_db  $flow_dir/6_route.odb
write_def $flow_dir/6_route.def

# Timing on extracted wires, scaled by corner
read_routed_parasitics $flow_dir/parasitics
report_stage 6_route
