# -----------------------------------------------------------------------------
# report_paths.tcl : worst cost-loop and predictor paths of a layout
# -----------------------------------------------------------------------------
# The cost loop ends at the decision registers of u_cost_select, the
# predictor at the registers of u_predictor. Neither has an exception; the
# worst path into each is written to build/flow/paths.GRADE.UNIT.rpt at the slow
# corner and the period of the grade's constraints (PATHS_GRADE, SDC_FUNC),
# on extracted wires for a routed layout.

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef -corner slow $::env(PATHS_SPEF)
    puts "parasitics: $::env(PATHS_SPEF)"
} else {
    source scripts/layout_parasitics.tcl
    puts "parasitics: [read_layout_parasitics $::env(FLOW_DIR)/parasitics/paths]"
}

# The predictor's own pipeline leaves out the neighbour bank's read, which
# the bank's clock-to-output decides.
set groups {
    u_cost_select      u_cost_select*/D      {}
    u_predictor        u_predictor*/D        {}
    u_predictor.stages u_predictor*/D        u_predictor.u_neighbor_bank*
}

set missing 0
foreach {unit pattern skip} $groups {
    set ends {}
    foreach pin [get_pins -quiet $pattern] {
        if {$skip eq "" || ![string match $skip [get_full_name $pin]]} {
            lappend ends $pin
        }
    }
    if {![llength $ends]} {
        puts "FAIL $unit: no register inputs"
        incr missing
        continue
    }
    set report $flow_dir/paths.$::env(PATHS_GRADE).$unit.rpt
    report_checks -path_delay max -scenes slow -to $ends -fields {slew fanout} -digits 3 > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] \
            || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
        puts "FAIL $unit: no path in $report"
        incr missing
        continue
    }
    puts "$unit: [llength $ends] register inputs, worst slack $slack ns ($state), $start -> $end"
}
if {$missing} {
    exit 1
}
