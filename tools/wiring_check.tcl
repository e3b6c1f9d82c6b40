# -----------------------------------------------------------------------------
# wiring_check.tcl : opens, joints and rule markers of a routed layout
# -----------------------------------------------------------------------------
# Sourced by the last stage of the metal-only change, with eco_dir set.

set faults [check_wiring]
if {$faults} {
    error "wiring check: $faults wiring faults"
}

detailed_route -check_only -output_drc $eco_dir/4_final.drc.rpt
set handle [open $eco_dir/4_final.drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "finish: $violations routing rule violations"
if {$violations} {
    error "wiring check: $violations routing rule violations"
}
