# -----------------------------------------------------------------------------
# port_register_late.tcl : six buffers in front of a descriptor register's clock
# -----------------------------------------------------------------------------
# About 0.5 ns late at the slow corner, past the 300 ps that a port register
# may stand from the clock's mean arrival.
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
set net [$clock_pin getNet]
lassign [$victim getLocation] x y
set master [[ord::get_db] findMaster sg13g2_buf_1]
$clock_pin disconnect
for {set i 0} {$i < 6} {incr i} {
    set buffer [odb::dbInst_create $block $master "case_late_clock_buf_$i"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "case_late_clock_net_$i"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
}
$clock_pin connect $net
