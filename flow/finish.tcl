# -----------------------------------------------------------------------------
# finish.tcl : last checks and outputs of a routed stage
# -----------------------------------------------------------------------------
# The wiring must be whole, and the antenna report is written. The stage's
# database is saved with the layout's DEF and netlist, and its slack is
# reported on extracted parasitics. what names the stage's work in the
# messages.

proc finish_routed_stage {stage what} {
    global flow_dir design
    global_connect
    check_placement -verbose
    check_antennas -report_file $flow_dir/$stage.antenna.rpt
    set faults [wiring_faults]
    if {$faults} {
        error "$stage: $faults wiring faults after $what"
    }

    write_db  $flow_dir/$stage.odb
    write_def $flow_dir/$design.final.def
    write_verilog $flow_dir/$design.final.v

    read_routed_parasitics $flow_dir/parasitics
    puts "after $what"
    report_stage $stage
}
