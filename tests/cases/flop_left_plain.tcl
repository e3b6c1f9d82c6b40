# -----------------------------------------------------------------------------
# flop_left_plain.tcl : one scan flip-flop turned back into a plain one
# -----------------------------------------------------------------------------
# The plain cell keeps the name, place and functional connections, so only
# the count of flip-flops outside the chains can tell.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {SCD SCE} && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins $pin [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] $name]
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    foreach {pin net} $pins {
        [$plain findITerm $pin] connect $net
    }
    global_connect
    puts "case: $name is now sg13g2_dfrbpq_1"
    break
}
