# -----------------------------------------------------------------------------
# spare_cluster_missing.tcl : one spare cluster of the west wing removed
# -----------------------------------------------------------------------------
# The database refuses to remove a held cell, so each is released first.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[string match spare_west3_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
}
foreach net [$block getNets] {
    if {[string match spare_west3_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}
puts "removed $removed cells of spare cluster west3"
