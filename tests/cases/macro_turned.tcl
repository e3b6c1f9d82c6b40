# -----------------------------------------------------------------------------
# macro_turned.tcl : upper west bank turned to face north
# -----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_top0*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
    }
}
