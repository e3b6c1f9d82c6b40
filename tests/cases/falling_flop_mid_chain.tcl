# -----------------------------------------------------------------------------
# falling_flop_mid_chain.tcl : a mid-chain flip-flop clocked on the falling edge
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue

    # scan data from another flip-flop, so not a chain's head
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} continue
    set driver [$scan_net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} continue
    if {[incr count] < 500} continue

    set clock [[$inst findITerm CLK] getNet]
    set inverted [odb::dbNet_create $block case_falling_clock]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_falling_inverter]
    [$inverter findITerm A] connect $clock
    [$inverter findITerm Y] connect $inverted
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $inverted
    puts "clock of [$inst getName] inverted"
    break
}
