# -----------------------------------------------------------------------------
# clock_eco.tcl : late port registers on the routed clock tree
# -----------------------------------------------------------------------------
# A stage of its own between routing and the routed repair, so that the
# repair starts from a database read afresh: in one session, the repair's
# exact extraction after a detailed route of changed nets found no
# extraction data (tools/README.rst).

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)
set block [ord::get_db_block]
read_routed_parasitics $flow_dir/parasitics

# Port registers late on the routed tree
# Port budgets count from the mean clock arrival of the core registers, and
# a port register may stand at most 300 ps from it. The tree builder pads
# paths with buffers that drive one clock buffer alone, sized on estimated
# wires; once routed such a padded group can come late. In L21 (runs/18)
# twelve registers of u_ref_loader stood 0.305 ns behind the mean at slow,
# 0.139 ns at the clock-tree stage, behind a buf_2 that gave 0.178 ns to a
# single buffer. Each core port register more than port_late_bound behind
# the mean at slow loses the nearest such padding buffer on its clock path,
# provided that this leaves it no more than port_late_bound ahead of the
# mean; the buffer's two nets are joined and routed again. The routed
# repair (flow/mdu/eco.tcl) then times the changed arrivals. A buffer with more than
# port_padding_sinks clock sinks below it is kept: taking it out would move
# a large part of the tree, not a group of port registers.
source flow/ports.tcl
set port_late_bound   0.25
set port_padding_sinks 64
proc clock_sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match clkbuf_* [$inst getName]] && [$inst findITerm X] ne "NULL"} {
            incr count [clock_sinks [[$inst findITerm X] getNet]]
        } else {
            incr count
        }
    }
    return $count
}
set ports [port_registers]
lassign [rise_arrivals [all_registers -clock core_clk -clock_pins] slow core_clk] port_mean arrivals
set padding {}
set padding_sinks {}
foreach {pin late} $arrivals {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $ports $cell] || $late - $port_mean <= $port_late_bound} continue
    set net [[[$block findInst $cell] findITerm CLK] getNet]
    set found "NULL"
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set buffer [$driver getInst]
        if {![string match clkbuf_* [$buffer getName]] || [$buffer findITerm A] eq "NULL"} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm A] ne "NULL"} {
            set found $buffer
            break
        }
        set net [[$buffer findITerm A] getNet]
    }
    if {$found eq "NULL"} {
        puts "port register late: $cell [format %.3f [expr {$late - $port_mean}]] ns, no padding buffer on its path"
        continue
    }
    set name [$found getName]
    set sinks [clock_sinks [[$found findITerm X] getNet]]
    if {$sinks > $port_padding_sinks} {
        puts "port register late: $cell, padding buffer $name kept, $sinks sinks below it"
        continue
    }
    set gain [expr {[rise_arrival [get_pins $name/X] slow core_clk] - [rise_arrival [get_pins $name/A] slow core_clk]}]
    if {$late - $gain - $port_mean < -$port_late_bound} {
        puts "port register late: $cell, padding buffer $name kept, it gives $gain ns"
        continue
    }
    dict set padding $name $gain
    dict set padding_sinks $name $sinks
}
# Bank clocks ahead of their read registers
# Each bank takes its clock 0.3 to 0.5 ns ahead of its read registers once
# routed (the MDU design plan, sections 12.3 and 14.4), and the clock-tree
# stage sets that advance on estimated wires. Here it is measured as the
# path class study does: the capture clock of the bank's worst read path less
# the launch clock at the bank, at slow. In L22 (run 18) two banks stood at
# 0.536 and 0.582 ns on the flow's extraction (0.524 and 0.572 ns on
# sign-off's). A bank more than bank_advance_high ahead gets a buffer of
# about bank_buffer_delay in front of its clock pins for every such step
# between its advance and bank_advance_goal, at least one; its read paths
# then lose that time, its inputs' hold too, which the repair mends.
set bank_advance_high  0.47
set bank_advance_goal  0.42
set bank_buffer_delay  0.11
set bank_buffer_cell   sg13g2_buf_1
set bank_delays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bank [get_full_name [get_cells [$inst getName]]]
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -from [get_cells $bank] -digits 4]
    set clocks [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {[llength $clocks] < 4} {
        error "clock eco: bank $bank has no read path to report"
    }
    set advance [expr {[lindex $clocks 3] - [lindex $clocks 1]}]
    set steps 0
    if {$advance > $bank_advance_high} {
        set steps [expr {max(1, round(($advance - $bank_advance_goal) / $bank_buffer_delay))}]
        dict set bank_delays [$inst getName] $steps
    }
    puts [format "bank %s advance %.3f ns at slow, %d buffers to add" $bank $advance $steps]
}

puts "port registers late at slow: [dict size $padding] padding buffers to take out (mean [format %.3f $port_mean] ns)"
if {[dict size $padding] || [dict size $bank_delays]} {
    remove_fillers
    global_route -start_incremental
    set nets {}
    dict for {name steps} $bank_delays {
        set macro [$block findInst $name]
        set net [[$macro findITerm A_CLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $macro && [$iterm isInputSignal]} {
                lappend loads [get_pins [get_full_name [get_cells $name]]/[[$iterm getMTerm] getName]]
            }
        }
        for {set step 0} {$step < $steps} {incr step} {
            set cell [insert_buffer -buffer_cell $bank_buffer_cell -load_pins $loads \
                -buffer_name bank_clock_delay -net_name bank_clock_delay]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        puts "  $name: $steps buffers in front of its clock pins ([llength $loads] pins)"
    }
    dict for {name gain} $padding {
        set buffer [$block findInst $name]
        set in_net  [[$buffer findITerm A] getNet]
        set out_net [[$buffer findITerm X] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        puts "  $name taken out, [format %.3f $gain] ns, [dict get $padding_sinks $name] sinks, [$out_net getName] joined to [$in_net getName]"
        if {[$out_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$out_net getWire]
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        lappend nets $in_net
    }
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/7_eco.clock.drc.rpt
}

global_connect
check_placement -verbose
set faults [wiring_faults]
if {$faults} {
    error "clock eco: $faults wiring faults"
}
write_db  $flow_dir/6_clock.odb
write_def $flow_dir/6_clock.def
