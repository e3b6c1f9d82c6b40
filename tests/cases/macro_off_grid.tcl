# -----------------------------------------------------------------------------
# macro_off_grid.tcl : one bank off the manufacturing grid, one out of the core
# -----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    if {[string match *u_bank_top0*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 1}] $y
    } elseif {[string match *u_bank_bot1*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x 0
    }
}
