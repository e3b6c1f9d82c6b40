# -----------------------------------------------------------------------------
# scan.tcl : scan flip-flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# Scan twin of a flip-flop master, or "" for any other cell
proc scan_twin {master} {
    if {![regexp {^sg13g2_(dfrbpq?_[0-9]+)$} [$master getName] -> kind]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sg13g2_s$kind]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    return $twin
}

# Net of a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Flip-flops kept out of the chains
# Each bank's A_BIST_EN register has no reset, and the bank allows no access
# in the cycle before or after its A_BIST_EN changes. In a chain, shift would
# toggle the pin with the scan data, and the access enables come back as
# scan_en falls. Outside the chains it loads 0 in every test mode
# (test_mode clears its input) and holds A_BIST_EN still.
set scan_excluded {*.u_collar.bist_enable*}

proc scan_kept_out {inst} {
    global scan_excluded
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Swap every flip-flop for its scan twin
# The flip-flop with a set is a scan cell already and only changes its pins.
# The twin keeps the name, place and connections of the flip-flop. Its scan
# enable joins scan_en and its scan input stays open until the chains are
# stitched.
proc scan_swap {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set count 0
    set kept 0
    foreach inst [$block getInsts] {
        if {[scan_twin [$inst getMaster]] ne "" && [scan_kept_out $inst]} {
            incr kept
            continue
        }
        if {[[$inst getMaster] getName] eq "sg13g2_sdfbbp_1"} {
            foreach pin {SCE SCD} {
                [$inst findITerm $pin] disconnect
            }
            [$inst findITerm SCE] connect $enable
            incr count
            continue
        }
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        incr count
    }
    puts "scan swap: $count flip-flops, $kept kept out of the chains"
}

# Clock of a scan flip-flop, by the clocks that reach its clock pin
proc scan_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName]: [llength $clocks] clocks at its clock pin"
    }
    return [get_name [lindex $clocks 0]]
}

# A flip-flop clocked on the falling edge
# The kit has no such cell: synthesis puts an inverter in front of a
# rising-edge one. The clock pin is traced back to the port through
# buffers, inverters and clock gates, and an odd count of inverters is a
# falling edge.
proc falling_edge {inst} {
    set iterm [$inst findITerm CLK]
    set inverted 0
    for {set hop 0} {$hop < 64} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]: clock pin open"
        }
        if {[llength [$net getBTerms]]} {
            return $inverted
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "[$inst getName]: clock net [$net getName] has no driver"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$cell findITerm A]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set iterm [$cell findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set iterm [$cell findITerm CLK]
        } else {
            error "[$inst getName]: clock through [$cell getName] ($master), neither buffer, inverter nor clock gate"
        }
    }
    error "[$inst getName]: clock pin not traced to a port"
}

# A synchronizer's first stage: its data come from another clock domain, or
# from a constant in a reset synchronizer.
proc first_stage {inst clock} {
    set data [get_pins [$inst getName]/D]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
        if {[get_property $start direction] eq "input" && [get_property $start is_port]} continue
        set cell [get_cells -of_objects $start]
        if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
        set clocks [get_property $start clocks]
        if {[llength $clocks] && [get_name [lindex $clocks 0]] ne $clock} {
            return 1
        }
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return 1
    }
    return 0
}

# A flip-flop whose output reaches a port, directly or through buffers
proc drives_port {inst} {
    set todo [list [[$inst findITerm Q] getNet]]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend todo [[[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return 0
}

# Remove a net that nothing reads, with the ties and buffers that drive
# only it
proc drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
        set net "NULL"
        if {$driver eq "NULL"} {
            return
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            return
        }
        odb::dbInst_destroy $driver
    }
}

# Serpentine order over horizontal stripes
proc by_location {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $stripe)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Stitch eight chains from scan_in[i] to scan_out[i]
# Chains 0 to 6 share the core_clk flip-flops in bands from west to east,
# chain 7 takes every fabric_clk flip-flop. The falling-edge flip-flops of a
# band lead its chain. A falling-edge flip-flop behind a rising-edge one
# would take that one's new bit in the same cycle and drop a stage, while a
# run of them at the head shifts one stage a cycle as the rest do, however
# many there are, so the chains need no lockup latch and keep their lengths.
proc scan_stitch {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core {}
    set fabric {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        switch [scan_clock $inst] {
            core_clk   { lappend core $inst }
            fabric_clk { lappend fabric $inst }
            default    { error "[$inst getName]: clock [scan_clock $inst] is in no chain" }
        }
    }

    set keyed {}
    foreach inst $core {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set core [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set bands 7
    set chains {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * [llength $core] / $bands}]
        set last  [expr {($band + 1) * [llength $core] / $bands - 1}]
        lappend chains [by_location [lrange $core $first $last] [expr {100 * $dbu}]]
    }
    lappend chains [by_location $fabric [expr {100 * $dbu}]]

    set out [open $report w]
    set index 0
    set falling_count 0
    foreach chain $chains {
        set clock [expr {$index < 7 ? "core_clk" : "fabric_clk"}]

        # Falling-edge flip-flops to the head
        set falling {}
        set rising {}
        foreach inst $chain {
            if {[falling_edge $inst]} {
                lappend falling $inst
            } else {
                lappend rising $inst
            }
        }
        set chain [concat $falling $rising]
        incr falling_count [llength $falling]

        # A chain must not end on a synchronizer's first stage, nor on a
        # flip-flop that drives an output, which scan_out would join, nor on
        # a falling-edge one: the last rising-edge flip-flop that is neither
        # moves to the end.
        set last [expr {[llength $chain] - 1}]
        while {$last >= [llength $falling] && ([first_stage [lindex $chain $last] $clock] || [drives_port [lindex $chain $last]])} {
            incr last -1
        }
        if {$last < [llength $falling]} {
            set last -1
        }
        if {$last < 0} {
            error "chain $index: no flip-flop can end it"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            set scan_in [$inst findITerm SCD]
            $scan_in disconnect
            $scan_in connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $q connect $previous
            }
        }

        # The output port leaves its constant for the chain's last flip-flop.
        set bterm [$block findBTerm "scan_out\[$index\]"]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        if {$old ne "NULL"} {
            drop_unread $old
        }

        puts $out [format "chain %d %-10s %6d  %s .. %s" $index $clock [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    close $out
    puts "scan stitch: [llength $core] core_clk and [llength $fabric] fabric_clk flip-flops in $index chains"
    puts "scan stitch: $falling_count falling-edge flip-flops at the chains' heads"
}
