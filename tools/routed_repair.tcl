# -----------------------------------------------------------------------------
# routed_repair.tcl : routed timing repair and wiring check
# -----------------------------------------------------------------------------
# Sourced by the flow's last stage. Both are the layout tool's own commands:
# the repair sizes and buffers on the routed design and routes each round's
# changed nets again on extracted wires; the check traces every net's wiring.

# The targets lie above what the banks' reads reach, so a round that falls
# short of them still counts when it gains (-all_gains); without it the
# repair stopped after two rounds with endpoints short of sign-off.
proc routed_repair {setup_margin hold_margin} {
    repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -setup_margin $setup_margin -hold_margin $hold_margin -all_gains
}

proc wiring_faults {} {
    return [check_wiring]
}
