# -----------------------------------------------------------------------------
# grid_cut.tcl : the TopMetal1 straps and pins of VDD taken away
# -----------------------------------------------------------------------------
set net [[ord::get_db_block] findNet VDD]
set removed 0
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal1"} {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "removed $removed TopMetal1 shapes of VDD"
foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
