# -----------------------------------------------------------------------------
# redundant.tcl : one clock-gate enable fault against the netlist, one capture
# -----------------------------------------------------------------------------
# Yosys script. The netlist and a copy with the fault are cut at every
# register into free present values and compared next values, and the SAT
# proof must show that no present state and no input set makes a next
# value or an output differ.

set netlist  $::env(REDUNDANT_NETLIST)
set liberty  $::env(REDUNDANT_LIBERTY)
set models   $::env(REDUNDANT_MODELS)
set cell     $::env(REDUNDANT_CELL)
set pin      $::env(REDUNDANT_PIN)
set value    $::env(REDUNDANT_VALUE)
set seconds  $::env(REDUNDANT_SECONDS)

# Count of a selection, as select prints it
proc selected {args} {
    yosys tee -q -o selected.txt select -count {*}$args
    set file [open selected.txt]
    set text [read $file]
    close $file
    if {![regexp {([0-9]+) objects} $text -> count]} {
        error "no count in '$text'"
    }
    return $count
}

if {$pin ne "GATE" || ($value ne "0" && $value ne "1")} {
    puts "REDUNDANT FAIL $cell/$pin stuck-at-$value: only a clock gate's GATE pin stuck at 0 or 1 is taken"
    exit 1
}

# Cell names hold dots and brackets, which a selection reads as patterns
set site [string map {\[ \\\[ \] \\\] * \\* ? \\?} $cell]

# =============================================================================
# Netlist and capture models
# =============================================================================
yosys read_verilog $models
yosys read_liberty -nooverwrite -ignore_miss_func $liberty
yosys read_verilog $netlist
yosys hierarchy -check -top mdu
yosys proc

yosys select -assert-count 1 mdu/c:$site {mdu/t:sg13g2_*lgcp*} %i

# =============================================================================
# Clock tree
# =============================================================================
# A pulse passes buffers, inverters and clock gates only, and every clock net
# ends at a clock pin, so no clock is read as data.
yosys cd mdu
yosys select -set buffers t:sg13g2_buf_1 t:sg13g2_buf_2 t:sg13g2_buf_4 t:sg13g2_buf_8 t:sg13g2_buf_16 %u %u %u %u
yosys select -set inverter_types t:sg13g2_inv_1 t:sg13g2_inv_2 t:sg13g2_inv_4 t:sg13g2_inv_8 t:sg13g2_inv_16 %u %u %u %u
yosys select -set gates {t:sg13g2_*lgcp*}
yosys select -set registers {t:sg13g2_*df*}
yosys select -set tree w:core_clk w:fabric_clk %u \
    {%co*:+sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16[A,X]:+sg13g2_inv_1,sg13g2_inv_2,sg13g2_inv_4,sg13g2_inv_8,sg13g2_inv_16[A,Y]:+sg13g2_slgcp_1[CLK,GCLK]}
yosys select -assert-none @tree {%co1:-[A,CLK,A_CLK,A_BIST_CLK]} @tree %d c:* %i
yosys select -assert-none @tree {%co1:+[A]} @tree %d c:* %i @buffers @inverter_types %u %d
yosys select -assert-none @tree {%co1:+[CLK]} @tree %d c:* %i @registers @gates %u %d
yosys select -assert-none @tree o:* %i
yosys select -assert-none @registers @gates %u {%ci1:+[CLK]} w:* %i @tree %d \
    t:sg13g2_tielo t:sg13g2_tiehi %u {%co1:+[L_LO,L_HI]} w:* %i %d

# Falling-edge registers
# A register behind a clock inverter captures at the end of the pulse, from
# the new state of the rising-edge ones. The models take it as rising-edge,
# which holds where no inverter lies behind the faulty gate: its pulse is
# then the same in both machines, and its data are equal in both wherever
# the proof shows the rising-edge registers' next values equal. A gate or a
# second inverter below an inverter, where the gate's latch would take its
# enable in the high phase, is not taken. Each inverter then passes the
# pulse as a buffer.
yosys select -set inverters @tree @inverter_types %i
yosys select -assert-none @inverters \
    {%co*:+sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16[A,X]:+sg13g2_inv_1,sg13g2_inv_2,sg13g2_inv_4,sg13g2_inv_8,sg13g2_inv_16[A,Y]:+sg13g2_slgcp_1[CLK,GCLK]} \
    @inverters %d c:* %i @gates @inverters %u %i
yosys select -assert-none c:$site \
    {%co*:+sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16[A,X]:+sg13g2_inv_1,sg13g2_inv_2,sg13g2_inv_4,sg13g2_inv_8,sg13g2_inv_16[A,Y]:+sg13g2_slgcp_1[CLK,GCLK]} \
    @inverters %i
set inverted [selected @inverters]
if {$inverted > 0} {
    yosys chtype -set {$_BUF_} @inverters
}

# Registers behind the faulty gate; with none the proof would be empty
yosys select -set behind c:$site {%co*:+sg13g2_buf_1,sg13g2_buf_2,sg13g2_buf_4,sg13g2_buf_8,sg13g2_buf_16[A,X]:+sg13g2_slgcp_1[GCLK]} \
    {%co1:+[CLK]} @registers %i
set behind [selected @behind]
set registers [expr {[selected @registers] + 2 * [selected {t:RM_IHPSG13_*}]}]
yosys cd
if {$behind == 0} {
    puts "REDUNDANT FAIL $cell/$pin stuck-at-$value: no register behind the gate"
    exit 1
}

# =============================================================================
# Fault
# =============================================================================
yosys setattr -mod -unset top mdu
yosys copy mdu faulty
yosys cd faulty
yosys connect -port $cell $pin 1'$value
yosys connect -assert -port $cell $pin 1'$value
yosys cd

# =============================================================================
# Registers cut
# =============================================================================
# Every sequential element is one of the models' capture registers, and
# every wire is driven, so the only free values are the ports and the cut
# registers, shared by both machines.
yosys flatten -noscopeinfo mdu faulty
yosys select -assert-none {mdu/t:$*ff*} {mdu/t:$*FF*} %u {mdu/t:$*atch*} %u {mdu/t:$*ATCH*} %u \
    {mdu/t:$sr} %u {mdu/t:$_SR_*} %u {mdu/t:$mem*} %u {mdu/t:$dff} %d
yosys select -assert-none {mdu/t:$dff} {mdu/w:*.capture_*} %ci1 %d
set cut [selected {mdu/t:$dff}]
if {$cut != $registers} {
    puts "REDUNDANT FAIL $cell/$pin stuck-at-$value: $cut registers cut, the netlist has $registers"
    exit 1
}
yosys check -assert mdu faulty
set outputs [selected {mdu/o:*}]
yosys expose -evert-dff {mdu/t:$dff} {faulty/t:$dff}

# =============================================================================
# Proof
# =============================================================================
# The miter shares every input between the machines. Their equal logic is
# merged before the SAT proof, which shortens it.
yosys miter -equiv -flatten mdu faulty miter
yosys hierarchy -top miter
yosys opt -fast
yosys select -assert-none {miter/t:$dff}
yosys sat -verify -prove trigger 0 -timeout $seconds miter
puts "REDUNDANT proved $cell/$pin stuck-at-$value: $behind registers behind the gate, $cut registers cut, $outputs output ports compared, $inverted clock inverters"
