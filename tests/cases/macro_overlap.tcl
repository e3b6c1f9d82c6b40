# -----------------------------------------------------------------------------
# macro_overlap.tcl : lower east bank laid over the upper one
# -----------------------------------------------------------------------------
set upper ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_bot0*u_macro [$inst getName]]} {
        set upper $inst
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bank_bot1*u_macro [$inst getName]]} {
        lassign [$upper getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 50000}]
    }
}
