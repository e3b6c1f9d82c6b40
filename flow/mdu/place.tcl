# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement, scan stitching and legalization
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers
read_constraints

# Global placement
# The density leaves room in the wings for the tree and the repairs.
set density 0.60
global_placement -timing_driven -density $density

# Scan chains by location, then the scan enable gets its buffer tree
scan_stitch $flow_dir/scan_chains.txt

# Port buffers, then the limits of slew, load and fan-out
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner, with the derates of the constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $flow_dir/3_place.ends.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $flow_dir/3_place.worst.rpt
foreach unit {u_cost_select u_predictor} {
    set ends [get_pins -quiet $unit*/D]
    puts "$unit: [llength $ends] register inputs"
    if {[llength $ends]} {
        report_checks -path_delay max -scenes slow -to $ends -fields {slew fanout} -digits 3 > $flow_dir/3_place.$unit.rpt
    }
}

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
