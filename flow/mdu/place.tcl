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

# Read regions
# The regions of the floorplan have seated each bank's read registers in
# front of its pins. The legalizer keeps a region's rows for its own group,
# which pushed the tie cells and buffers of the bank pins to the far side of
# the bank, so the regions end here and the registers stay where they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains by location, then the scan enable gets its buffer tree
scan_stitch $flow_dir/scan_chains.txt

# Tie cells
# About 200 pins of every bank are tied off (A_BM, the BIST port, A_DLY).
# Each pin gets its own tie cell next to it in the channel strip, so no
# tie net leaves the strip in front of its bank.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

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

# Cells on a bank pin
# A tie cell or buffer that serves one bank pin alone moves to the channel
# side of that pin before legalization.
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set box [$bank getBBox]
    set pins_north [expr {[$bank getOrient] eq "MX"}]
    set moved 0
    foreach pin [$bank getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $bank || [$cell getPlacementStatus] ne "PLACED"} continue
            lassign [$cell getLocation] x y
            if {$pins_north ? $y >= [$box yMax] : $y < [$box yMin]} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            $cell setLocation $pin_x [expr {$pins_north ? [$box yMax] + round(6 * $dbu) : [$box yMin] - round(10 * $dbu)}]
            incr moved
        }
    }
    puts "bank pins: $moved cells of [$bank getName] moved to its channel side"
}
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
