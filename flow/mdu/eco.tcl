# -----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed design, on extracted wires
# -----------------------------------------------------------------------------
# The routed design is timed on extracted parasitics. Cells are sized and
# buffers added where setup or hold still fails, or a limit is broken; each
# round routes the changed nets again, extracts again and is taken back if
# it makes matters worse.

source flow/setup.tcl
source flow/finish.tcl
foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
}

load_clocked_stage $::env(STAGE_IN)

read_routed_parasitics $flow_dir/parasitics
puts "before the repairs"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair targets
# The repair times slow and fast on the scaled parasitics, as sign-off
# does, so its targets cover only the scatter of the flow's scaled slack
# against sign-off's (MDU design plan, section 14.2): 0.06 ns of setup at
# slow and 0.01 ns of hold at fast.
set setup_target 0.06
set hold_target  0.01
routed_repair $setup_target $hold_target

# Scan hops short of hold
# A chain's hop into a register whose routed clock came late can still
# miss hold at fast after the repair, whose rounds that padded it were
# undone for setup lost elsewhere. Each such scan input gets a delay cell
# of its own in front of it.
read_routed_parasitics $flow_dir/parasitics
set hops {}
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1 -scenes fast] {
    set name [get_full_name [$path pin]]
    if {[string match */SCD $name]} {
        lappend hops $name
    }
}
puts "scan hops short of hold: [llength $hops] $hops"
if {[llength $hops]} {
    remove_fillers
    global_route -start_incremental
    set nets {}
    foreach name $hops {
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $name] \
            -buffer_name hold_scan -net_name hold_scan]
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend nets [$iterm getNet]
            }
        }
    }
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/7_eco.drc.rpt
}

finish_routed_stage 7_eco "the repairs"
