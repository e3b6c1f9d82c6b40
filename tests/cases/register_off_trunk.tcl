# -----------------------------------------------------------------------------
# register_off_trunk.tcl : a descriptor register clocked straight from the pin
# -----------------------------------------------------------------------------
# Its clock path has no trunk, so the insertion report must fail on it.
set block  [ord::get_db_block]
# The register is found by its RTL name, whatever suffix synthesis gives it
# and whether or not its brackets are escaped.
set victim "NULL"
foreach inst [$block getInsts] {
    if {[string match {u_decision.g_output\[0\].value\[14\]*} [string map {\\ {}} [$inst getName]]]} {
        set victim $inst
        break
    }
}
if {$victim eq "NULL"} {
    error "case: the descriptor register is not in this layout"
}
set clock_pin [$victim findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm core_clk] getNet]
