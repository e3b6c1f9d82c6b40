# -----------------------------------------------------------------------------
# spare_moved.tcl : the change's a21oi spare moved by one site
# -----------------------------------------------------------------------------
set inst [[ord::get_db_block] findInst spare_ahb0_a21oi_0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 480}] $y
