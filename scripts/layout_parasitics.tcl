# -----------------------------------------------------------------------------
# layout_parasitics.tcl : parasitics of a stage's layout for the reports
# -----------------------------------------------------------------------------
# A layout whose signal nets carry routed wires is timed on the flow's own
# extraction, scaled by corner; one before routing on placement estimates.
# The database itself decides, not the stage's name. Returns what was read.

proc read_layout_parasitics {folder} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            read_routed_parasitics $folder
            return "extracted by the flow's rules, scaled by corner"
        }
    }
    estimate_parasitics -placement
    return "placement estimates"
}
