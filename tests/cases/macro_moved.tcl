# -----------------------------------------------------------------------------
# macro_moved.tcl : banks shifted off the array's spacing
# -----------------------------------------------------------------------------
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
    if {[string match *u_bank_bot0*u_macro [$inst getName]]} {
        $inst setLocation [expr {$x + 30 * $dbu}] $y
    } elseif {[string match *u_bank_top0*u_macro [$inst getName]]} {
        $inst setLocation $x [expr {$y + 10 * $dbu}]
    }
}
