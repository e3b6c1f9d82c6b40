# -----------------------------------------------------------------------------
# chain_broken.tcl : one scan data pin cut from its chain
# -----------------------------------------------------------------------------
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [incr count] == 500} {
        [$inst findITerm SCD] disconnect
        puts "cut [$inst getName]/SCD"
    }
}
