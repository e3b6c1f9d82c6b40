# -----------------------------------------------------------------------------
# cell_in_halo.tcl : a register moved against a bank's pin edge
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_cur_buffer*u_macro [$inst getName]]} {
        set box [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] + 100000}] [expr {[$box yMin] - 4000}]
        break
    }
}
