# -----------------------------------------------------------------------------
# supply_top_metal2.tcl : a supply strap and pin drawn on TopMetal2
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 20000 20000 200000 24000 STRIPE
set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
odb::dbBox_create $bpin $layer 20000 20000 200000 24000
