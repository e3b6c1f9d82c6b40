# -----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed design, on extracted wires
# -----------------------------------------------------------------------------
# The routed design is timed on extracted parasitics. Cells are sized and
# buffers added where setup or hold still fails, or a limit is broken; each
# round routes the changed nets again, extracts again and is taken back if
# it makes matters worse. The hold margin covers the gap between these
# estimates and the sign-off extraction at the fast corner.

source flow/setup.tcl
foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
}

load_clocked_stage $::env(STAGE_IN)

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "before the repairs"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The setup margin covers the gap to sign-off's slow extraction, whose wires
# carry 12% more capacitance: on the first 2.0 layout the flow read +0.225 ns
# where sign-off read +0.016 ns.
routed_repair 0.25 0.05
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/7_eco.antenna.rpt
set faults [wiring_faults]
if {$faults} {
    error "eco: $faults wiring faults after the repairs"
}

write_db  $flow_dir/7_eco.odb
write_def $flow_dir/$design.final.def
write_verilog $flow_dir/$design.final.v

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "after the repairs"
report_stage 7_eco
