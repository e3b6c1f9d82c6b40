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
global_placement -timing_driven -routability_driven -density $density

# Scan chains by location, then the scan enable gets its buffer tree
scan_stitch $flow_dir/scan_chains.txt

# Port buffers, then the limits of slew, load and fan-out
# The command leaves out the inputs under case analysis, which switch all
# the same, so these get theirs one by one.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {core_clk fabric_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} continue
    }
    regsub -all {[^A-Za-z0-9]} $name _ label
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_$label -net_name ${label}_buffered
}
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
