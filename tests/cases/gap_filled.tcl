# -----------------------------------------------------------------------------
# gap_filled.tcl : cells packed into the west column gap
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_bank_top1*u_macro [$inst getName]]} {
        set box [$inst getBBox]
    }
}
set x [expr {[$box xMax] + 5000}]
set y [$box yMin]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [incr count] > 3000} continue
    $inst setLocation $x $y
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > [$box xMax] + 55000} {
        set x [expr {[$box xMax] + 5000}]
        set y [expr {$y + 3780}]
    }
}
