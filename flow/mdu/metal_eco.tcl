# -----------------------------------------------------------------------------
# metal_eco.tcl : release 2.4's change, wired from spares on release 2.3's layout
# -----------------------------------------------------------------------------
# Release 2.4 mends the AHB slave's response after a fabric reset: the
# closing cycle of the reset's ERROR response comes only when the slave is
# not selected with HREADY high at the third edge (MDU interface, section
# 4.2). The response register holds HRESP inverted, so its next state gains
# the term HSEL & HREADY. On the routed layout of release 2.3 (L25) the two
# free spares of their kinds nearest the register take the change: an
# a21oi of the buffered ahb_hsel and ahb_hready and the register's old next
# state, and an inverter that drives the register's D. No cell is added,
# removed, moved or resized, which the stage checks; only wires and vias
# change. scripts/patch_synth.py makes the same change in the synthesized
# netlist.

source flow/setup.tcl
source flow/finish.tcl
foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
}

load_clocked_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc placement_of {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}
set before [placement_of $block]

# Release 2.3's layout as it stands, which sign-off's frozen check compares
# the final layout with
write_def $flow_dir/$design.base.def

# The response register and its old next state
set flop_name {u_ahb_slave.ahb_hresp$_DFF_PP1_}
set flop [$block findInst $flop_name]
if {$flop eq "NULL"} {
    error "metal eco: no register $flop_name"
}
set data_pin [$flop findITerm D]
set old_next [$data_pin getNet]
if {$old_next eq "NULL"} {
    error "metal eco: $flop_name has no D net"
}

# Each AHB input drives its input buffer alone; the change takes the
# buffer's output, as the slave's other logic does.
proc buffered_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "metal eco: no net on port $port"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "metal eco: $port drives [llength $loads] pins, not its input buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    set out [$buffer findITerm X]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $out eq "NULL" || [$out getNet] eq "NULL"} {
        error "metal eco: $port's load [$buffer getName] is no buffer"
    }
    return [$out getNet]
}
set select_net_a [buffered_port $block ahb_hsel]
set select_net_b [buffered_port $block ahb_hready]

# A spare is free when its output drives nothing and every input is on a
# tie cell
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    return 0
                }
            }
        }
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return 0
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
                return 0
            }
        }
    }
    return 1
}
proc nearest_spare {block kind master x y} {
    set best "NULL"
    set best_distance ""
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\[a-z\]+\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master || ![spare_free $inst]} continue
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "metal eco: no free $master spare"
    }
    return $best
}
lassign [$flop getLocation] flop_x flop_y
set select [nearest_spare $block a21oi sg13g2_a21oi_1 $flop_x $flop_y]
set invert [nearest_spare $block inv sg13g2_inv_2 $flop_x $flop_y]
foreach inst [list $select $invert] {
    lassign [$inst getLocation] x y
    puts [format "metal eco: %s (%s) at (%.2f, %.2f) um, %.1f um from the register" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [expr {double(abs($x - $flop_x) + abs($y - $flop_y)) / $dbu}]]
}

# Wiring
# The spares' inputs leave their ties, their outputs take new nets, and the
# register's D moves to the inverter. Every net that gains or loses a pin
# is routed again.
global_route -start_incremental
set touched [list $old_next $select_net_a $select_net_b]
foreach inst [list $select $invert] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
        } else {
            lappend touched $net
        }
    }
}
set select_out [odb::dbNet_create $block eco_hresp_select_n]
set next_net   [odb::dbNet_create $block eco_hresp_next]
[$select findITerm A1] connect $select_net_a
[$select findITerm A2] connect $select_net_b
[$select findITerm B1] connect $old_next
[$select findITerm Y]  connect $select_out
[$invert findITerm A]  connect $select_out
[$invert findITerm Y]  connect $next_net
$data_pin disconnect
$data_pin connect $next_net
foreach inst [list $select $invert] {
    $inst setDoNotTouch 1
}
lappend touched $select_out $next_net
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched_names [lsort [lmap net $touched {$net getName}]]
puts "metal eco: [llength $touched] nets routed again: $touched_names"
set handle [open $flow_dir/8_metal.nets w]
puts $handle [join $touched_names "\n"]
close $handle
global_route -end_incremental
detailed_route -output_drc $flow_dir/8_metal.drc.rpt

# Checks: no cell changed, the wiring whole
# A test case may spoil the layout first, to show that the check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
set after [placement_of $block]
set changed {}
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        lappend changed $name
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    puts "FAIL metal eco: [llength $changed] cells added, removed, moved or resized: [lrange $changed 0 9]"
    exit 1
}
puts "metal eco: [dict size $after] cells, none added, removed, moved or resized"
finish_routed_stage 8_metal "the change"
