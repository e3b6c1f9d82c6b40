# -----------------------------------------------------------------------------
# bank_clock_removed.tcl : the six banks lose their clock
# -----------------------------------------------------------------------------
# With no clock at A_CLK the banks start no read and check no input, so the
# three SRAM classes of the path class study have nothing to hold.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        [$inst findITerm A_CLK] disconnect
        incr removed
    }
}
if {!$removed} {
    error "case: no bank in this layout"
}
