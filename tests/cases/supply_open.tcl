# -----------------------------------------------------------------------------
# supply_open.tcl : one cell's power pin left open
# -----------------------------------------------------------------------------
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm VDD]
    if {$pin ne "NULL"} {
        $pin disconnect
        puts "opened [$inst getName]/VDD"
        break
    }
}
