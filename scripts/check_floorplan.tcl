# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

load_stage $::env(STAGE_IN)
read_constraints

# A test case may spoil the design first, to show that a check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc judge {name ok detail} {
    global failed
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failed
    }
}

# Targets
set utilization_range {0.46 0.60}
set aspect_target      4.0
set die_area_most      2426000
set core_size          {3094.56 756.00}
set site_width         0.48
set row_height         3.78
set halo_least         2.0
set column_gap_range   {55.0 65.0}
set channel_range      {75.0 90.0}
set north_range        {35.0 50.0}
set gap_density_most   0.30
set chain_count        8
set chain_balance      0.10
set top_signal_layer   Metal5
set supply_pin_layer   TopMetal1
set spare_clusters     {east 8 west 8 south 7 channel 3 ahb 1}
set spare_set          {inv 3 buf 2 nand2 2 nor2 2 a21oi 1 a22oi 1 o21ai 1 mux2 2 sdfrbpq 1}
set spare_share_range  {0.8 1.5}
set spare_spread_most  100.0
set spare_load_range   {0.67 1.5}
set south_half_width   350.0
set ahb_reach          150.0

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]

# Utilization and outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
lassign $utilization_range low high
judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f %% of the core, target %.0f to %.0f %%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set aspect_low  [expr {($die_width - $site_width) / ($die_height + $row_height)}]
set aspect_high [expr {($die_width + $site_width) / ($die_height - $row_height)}]
judge outline [expr {$aspect_low <= $aspect_target && $aspect_target <= $aspect_high}] \
    [format "die %.2f x %.2f um, aspect %.4f, %.1f within one row and one site" $die_width $die_height $aspect $aspect_target]
set die_area [expr {$die_width * $die_height}]
judge die_area [expr {$die_area <= $die_area_most}] \
    [format "die %.0f um2, at most %.0f um2" $die_area $die_area_most]
judge core_size [expr {abs($core_width - [lindex $core_size 0]) < 0.005 && abs($core_height - [lindex $core_size 1]) < 0.005}] \
    [format "core %.2f x %.2f um, fixed %.2f x %.2f um" $core_width $core_height {*}$core_size]

# Macro array
# Found by name: the west column holds the top-field banks, the centre the
# current-macroblock and neighbour banks, the east the bottom-field banks.
# The upper row is unrotated and the lower mirrored, so all pins face the
# channel between them.
proc macro {pattern} {
    global macros
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $pattern: [llength $found] matches"
    }
    return [lindex $found 0]
}
set array {
    {*u_bank_top0*u_macro         *u_bank_top1*u_macro}
    {*u_cur_buffer*u_bank*u_macro *u_neighbor_bank*u_macro}
    {*u_bank_bot0*u_macro         *u_bank_bot1*u_macro}
}
set column_edges {}
set channel_low  0
set channel_high [$die yMax]
foreach column $array {
    lassign $column upper_name lower_name
    set upper [macro $upper_name]
    set lower [macro $lower_name]
    judge orientation [expr {[$upper getOrient] eq "R0" && [$lower getOrient] eq "MX"}] \
        "[$upper getName] [$upper getOrient], [$lower getName] [$lower getOrient] (R0 over MX)"
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    set channel_low  [expr {max($channel_low, [$lower_box yMax])}]
    set channel_high [expr {min($channel_high, [$upper_box yMin])}]
    lassign $channel_range low high
    judge channel [expr {$channel >= $low && $channel <= $high}] \
        [format "%.2f um between [$upper getName] and [$lower getName], target %.0f to %.0f" $channel $low $high]
    lappend column_edges [list [$upper_box xMin] [$upper_box xMax]]
}
foreach left [lrange $column_edges 0 1] right [lrange $column_edges 1 2] {
    set gap [um [expr {[lindex $right 0] - [lindex $left 1]}]]
    lassign $column_gap_range low high
    judge column_gap [expr {$gap >= $low && $gap <= $high}] [format "%.2f um, target %.0f to %.0f" $gap $low $high]
}
set array_top 0
set array_bottom [$die yMax]
foreach inst $macros {
    set array_top    [expr {max($array_top, [[$inst getBBox] yMax])}]
    set array_bottom [expr {min($array_bottom, [[$inst getBBox] yMin])}]
}
set north [um [expr {[$core yMax] - $array_top}]]
lassign $north_range low high
judge north_channel [expr {$north >= $low && $north <= $high}] [format "%.2f um above the array, target %.0f to %.0f" $north $low $high]
set array_left  [lindex $column_edges 0 0]
set array_right [lindex $column_edges 2 1]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
judge array_centred [expr {abs(($array_left + $array_right) / 2 - $centre) < 10 * $dbu}] \
    [format "array centre %.1f um, core centre %.1f um" [um [expr {($array_left + $array_right) / 2}]] [um $centre]]

# Keep-outs
# No cell within the halo of a macro, and the column gaps at most lightly
# filled.
set intruders 0
set gap_area 0.0
set gap_boxes {}
foreach left [lrange $column_edges 0 1] right [lrange $column_edges 1 2] {
    lappend gap_boxes [list [lindex $left 1] $array_bottom [lindex $right 0] $array_top]
}
set halo [expr {round($halo_least * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach other $macros {
        set mbox [$other getBBox]
        if {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
            [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the halo of [$other getName]"
            }
        }
    }
    foreach gap $gap_boxes {
        lassign $gap x0 y0 x1 y1
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} {
            set gap_area [expr {$gap_area + [um $dx] * [um $dy]}]
        }
    }
}
judge keep_out [expr {$intruders == 0}] "$intruders cells within $halo_least um of a macro"
set gap_total 0.0
foreach gap $gap_boxes {
    lassign $gap x0 y0 x1 y1
    set gap_total [expr {$gap_total + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}
set gap_density [expr {$gap_area / $gap_total}]
judge column_gap_density [expr {$gap_density <= $gap_density_most}] \
    [format "%.1f %% of the gaps, at most %.0f %%" [expr {100 * $gap_density}] [expr {100 * $gap_density_most}]]

# Pins
# Each signal pin stands on the edge, layer and position of the written pin
# order, the pixel stream on the north edge above the array, the descriptor
# on the south edge at the centre, all other signals on the west edge.
# Supply pins are the TopMetal1 straps.
set written {}
foreach pin [read_pin_order constraints/mdu.pins] {
    lassign $pin name edge layer position
    dict set written $name [list $edge $layer $position]
}
set misplaced {}
set unwritten {}
set disordered {}
set supply_layers {}
set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_layers} {
                    lappend supply_layers $layer
                }
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= [$die yMax] - $dbu} {
                set edge north
                set position [um [expr {$x - [$die xMin]}]]
            } elseif {$y <= [$die yMin] + $dbu} {
                set edge south
                set position [um [expr {$x - [$die xMin]}]]
            } elseif {$x <= [$die xMin] + $dbu} {
                set edge west
                set position [um [expr {$y - [$die yMin]}]]
            } else {
                set edge east
                set position [um [expr {$y - [$die yMin]}]]
            }
            dict set placed $name 1
            if {[string match pix_* $name]} {
                set ok [expr {$edge eq "north" && $x > $array_left && $x < $array_right}]
            } elseif {[string match desc_* $name]} {
                set ok [expr {$edge eq "south" && abs($x - $centre) < 300 * $dbu}]
            } else {
                set ok [expr {$edge eq "west"}]
            }
            if {!$ok} {
                lappend misplaced "$name ($edge)"
            }
            if {![dict exists $written $name]} {
                lappend unwritten $name
            } else {
                lassign [dict get $written $name] written_edge written_layer written_position
                if {$edge ne $written_edge || $layer ne $written_layer || abs($position - $written_position) > 0.005} {
                    lappend disordered [format "%s at %s %s %.3f, written %s %s %.3f" \
                        $name $edge $layer $position $written_edge $written_layer $written_position]
                }
            }
        }
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
set absent {}
foreach name [dict keys $written] {
    if {![dict exists $placed $name]} {
        lappend absent $name
    }
}
judge pin_order_names [expr {[llength $unwritten] == 0 && [llength $absent] == 0}] \
    "[dict size $written] pins written, [llength $unwritten] ports not written[expr {[llength $unwritten] ? " ([lrange $unwritten 0 4])" : ""}], [llength $absent] written pins not placed[expr {[llength $absent] ? " ([lrange $absent 0 4])" : ""}]"
judge pin_order [expr {[llength $disordered] == 0}] \
    "[llength $disordered] pins off their written edge, layer or position[expr {[llength $disordered] ? ": [join [lrange $disordered 0 3] {; }]" : ""}]"
judge supply_pins [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins on $supply_layers"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
judge routing_layers [expr {$max_level > 0 && $max_level <= $top_level}] \
    "signals up to level $max_level, at most $top_signal_layer (level $top_level)"
set high_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
                    incr high_shapes
                }
            }
        }
    }
}
judge top_metal2 [expr {$high_shapes == 0}] "$high_shapes supply shapes on TopMetal2"

# Scan chains
# Traced on the netlist from scan_in[i] through the scan data pins to
# scan_out[i], through buffers and inverters alone. Falling-edge flip-flops
# may only lead a chain: behind a rising-edge one, a falling-edge one takes
# its new bit in the same cycle.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    list $flops $ports
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}
set lengths {}
set chained 0
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set chain {}
    set clocks {}
    set end ""
    set heads 0
    set behind {}
    while {$net ne "NULL"} {
        lassign [scan_loads $net] flops ports
        if {[llength $flops] == 1} {
            set inst [lindex $flops 0]
            if {[dict get $scan_flops [$inst getName]]} {
                set end "a loop at [$inst getName]"
                break
            }
            dict set scan_flops [$inst getName] 1
            if {[falling_edge $inst]} {
                if {[llength $chain] == $heads} {
                    incr heads
                } else {
                    lappend behind [$inst getName]
                }
            }
            lappend chain $inst
            foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
                set clock [get_name $clock]
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            set net [[$inst findITerm Q] getNet]
        } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0]
            break
        } else {
            set end "[llength $flops] scan inputs and [llength $ports] ports at one step"
            break
        }
    }
    set last [expr {[llength $chain] ? [[lindex $chain end] getName] : ""}]
    set domain [expr {$index < $chain_count - 1 ? "core_clk" : "fabric_clk"}]
    judge chain_$index [expr {$end eq "scan_out\[$index\]" && $clocks eq [list $domain] && ![string match *first_stage* $last]}] \
        "[llength $chain] flip-flops on $clocks, ends at $end after $last"
    set detail "$heads falling-edge flip-flops at the head, [llength $behind] behind a rising-edge one"
    if {[llength $behind]} {
        append detail ", the first [lindex $behind 0]"
    }
    judge chain_${index}_edges [expr {![llength $behind] && $heads < [llength $chain]}] $detail
    incr chained [llength $chain]
    if {$index < $chain_count - 1} {
        lappend lengths [llength $chain]
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
judge chain_balance [expr {$shortest > 0 && ($longest - $shortest) <= $chain_balance * $shortest}] \
    "core chains from $shortest to $longest flip-flops, within [expr {round(100 * $chain_balance)}] %"
set spare_flops [llength [lsearch -all [dict keys $scan_flops] spare_*]]
set design_flops [expr {[dict size $scan_flops] - $spare_flops}]
judge chain_cover [expr {$chained == $design_flops}] \
    "$chained of $design_flops scan flip-flops in the chains, $spare_flops spare flip-flops apart"

# Spare cells
# Clusters named spare_AREAn. Each holds the set above. A free spare has
# every input on a tie cell of its own cluster and its output open, the
# gates and their ties held from repair and the flip-flop free, out of
# every chain. Each cluster lies in its area (the loader channel is the
# middle channel between the rows of banks) within a small square, and
# each area's clusters serve about as many logic cells as the others',
# each logic cell counted at its nearest cluster.
#
# A spare is in use when its output drives a load. Its unused inputs may
# stay tied, and a metal-only change clears its hold to connect it, so
# the hold is not judged. SPARES_USED gives the spares in use by cluster
# (south3:8 south4:8), none when it is not set.
proc net_ends {net} {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        switch [$bterm getIoType] {
            INPUT   { incr drivers }
            OUTPUT  { incr loads }
        }
    }
    list $drivers $loads
}

set spares {}
set logic_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^spare_([a-z]+[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind]} {
        dict lappend spares $cluster [list $inst $kind]
    } elseif {![$master isBlock] && ![$master isFiller] && ![regexp {^sg13g2_(tie|buf|dlygate)} $master_name]} {
        lappend logic_cells $inst
    }
}
set complete {}
set broken {}
set unheld {}
set untied {}
set chained_spares {}
set half_connected {}
set used_spares {}
set free_spares {}
set spread {}
set astray {}
set centres {}
set spare_count 0
dict for {cluster members} $spares {
    set counts {}
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 0
    set y1 0
    foreach member $members {
        lassign $member inst kind
        dict incr counts $kind
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {$kind eq "tie"} {
            set for_flop 0
            set net [[$inst findITerm L_LO] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[[[$iterm getInst] getMaster] isSequential]} {
                        set for_flop 1
                    }
                }
            }
            if {[$inst isDoNotTouch] == $for_flop} {
                lappend unheld [$inst getName]
            }
            continue
        }
        incr spare_count

        set loaded 0
        set shorted 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            lassign [net_ends $net] drivers loads
            if {$loads} {
                set loaded 1
            }
            if {$drivers > 1} {
                set shorted 1
            }
        }
        set open 0
        set moved 0
        set undriven 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr open
                continue
            }
            if {[lindex [net_ends $net] 0] == 0} {
                incr undriven
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
                incr moved
            }
        }
        set faults {}
        if {!$loaded && $open + $moved} {
            lappend faults "no load, [expr {$open + $moved}] inputs off the ties"
        }
        if {$loaded && $open} {
            lappend faults "in use, $open inputs open"
        }
        if {$undriven} {
            lappend faults "$undriven inputs on undriven nets"
        }
        if {$shorted} {
            lappend faults "output on a driven net"
        }
        if {[llength $faults]} {
            lappend half_connected "[$inst getName] ([join $faults {, }])"
        }
        if {$loaded} {
            dict lappend used_spares $cluster [string range [$inst getName] [string length spare_${cluster}_] end]
            continue
        }
        dict incr free_spares $cluster

        if {[$inst isDoNotTouch] != ($kind ne "sdfrbpq")} {
            lappend unheld [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match sg13g2_tielo [[[$driver getInst] getMaster] getName]] ||
                ![string match spare_${cluster}_tie_* [[$driver getInst] getName]]} {
                lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$kind eq "sdfrbpq" && [dict get $scan_flops [$inst getName]]} {
            lappend chained_spares [$inst getName]
        }
    }
    set missing {}
    foreach {kind count} $spare_set {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} {
            lappend missing "$found $kind"
        }
    }
    if {[llength $missing] || ![dict exists $counts tie]} {
        lappend broken "$cluster ([join $missing {, }])"
        continue
    }
    regexp {^([a-z]+)} $cluster -> area
    dict lappend complete $area $cluster
    if {[um [expr {$x1 - $x0}]] > $spare_spread_most || [um [expr {$y1 - $y0}]] > $spare_spread_most} {
        lappend spread [format "%s %.0f x %.0f um" $cluster [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set in_array [expr {$x >= $array_left && $x <= $array_right && $y >= $array_bottom}]
    set south_edge [expr {round($south_half_width * $dbu)}]
    switch $area {
        channel { set inside [expr {$in_array && $y >= $channel_low && $y <= $channel_high}] }
        south   { set inside [expr {!$in_array && abs($x - $centre) <= $south_edge}] }
        east    { set inside [expr {!$in_array && $x > $centre + $south_edge}] }
        west    { set inside [expr {!$in_array && $x < $centre - $south_edge}] }
        ahb     { set inside [expr {$x - [$core xMin] <= $ahb_reach * $dbu}] }
        default { set inside 0 }
    }
    if {!$inside} {
        lappend astray [format "%s at %.0f %.0f um" $cluster [um $x] [um $y]]
    }
    lappend centres $area $x $y
}
foreach {area target} $spare_clusters {
    set found [expr {[dict exists $complete $area] ? [llength [dict get $complete $area]] : 0}]
    judge spare_clusters_$area [expr {$found == $target}] \
        "$found complete clusters, target $target[expr {$found ? ": [lsort -dictionary [dict get $complete $area]]" : ""}]"
}
foreach area [dict keys $complete] {
    if {![dict exists $spare_clusters $area]} {
        judge spare_clusters_$area 0 "[llength [dict get $complete $area]] clusters in an area with no target"
    }
}
judge spare_sets [expr {[llength $broken] == 0}] \
    "[llength $broken] clusters short of their set[expr {[llength $broken] ? ": [lrange $broken 0 4]" : ""}]"
judge spare_held [expr {[llength $unheld] == 0}] \
    "[llength $unheld] spares held or free against their kind[expr {[llength $unheld] ? ": [lrange $unheld 0 4]" : ""}]"
judge spare_tied [expr {[llength $untied] == 0 && [llength $chained_spares] == 0}] \
    "[llength $untied] spare inputs off their cluster's tie cells, [llength $chained_spares] spare flip-flops in a chain[expr {[llength $untied] ? ": [lrange $untied 0 4]" : ""}]"
judge spare_connected [expr {[llength $half_connected] == 0}] \
    "[llength $half_connected] spares half connected[expr {[llength $half_connected] ? ": [join [lrange $half_connected 0 4] {; }]" : ""}]"

# Spares in use against SPARES_USED
set expected {}
set unread {}
if {[info exists ::env(SPARES_USED)]} {
    foreach entry [regexp -all -inline {\S+} $::env(SPARES_USED)] {
        if {[regexp {^([a-z]+[0-9]+):([0-9]+)$} $entry -> cluster count] && ![dict exists $expected $cluster]} {
            dict set expected $cluster $count
        } else {
            lappend unread $entry
        }
    }
}
set used_total   0
set free_total   0
set wanted_total 0
set differ       0
foreach cluster [lsort -dictionary -unique [concat [dict keys $spares] [dict keys $expected]]] {
    set names  [expr {[dict exists $used_spares $cluster] ? [dict get $used_spares $cluster] : {}}]
    set free   [expr {[dict exists $free_spares $cluster] ? [dict get $free_spares $cluster] : 0}]
    set wanted [expr {[dict exists $expected $cluster] ? [dict get $expected $cluster] : 0}]
    incr used_total [llength $names]
    incr free_total $free
    incr wanted_total $wanted
    if {[llength $names] == 0 && $wanted == 0} continue
    if {[llength $names] != $wanted} {
        incr differ
    }
    judge spare_used_$cluster [expr {[llength $names] == $wanted}] \
        "[llength $names] used, $free free, expected $wanted[expr {[llength $names] ? ": [lsort -dictionary $names]" : ""}]"
}
if {![info exists ::env(SPARES_USED)]} {
    set source "SPARES_USED not set"
} elseif {[string trim $::env(SPARES_USED)] eq ""} {
    set source "SPARES_USED empty"
} else {
    set source "SPARES_USED [string trim $::env(SPARES_USED)]"
}
judge spare_used [expr {$differ == 0 && [llength $unread] == 0}] \
    "$used_total used and $free_total free spares in [dict size $spares] clusters, expected $wanted_total ($source)[expr {[llength $unread] ? ", unread: $unread" : ""}]"

judge spare_places [expr {[llength $spread] == 0 && [llength $astray] == 0}] \
    "[llength $spread] clusters wider than $spare_spread_most um, [llength $astray] outside their area[expr {[llength $spread] + [llength $astray] ? ": [lrange [concat $spread $astray] 0 4]" : ""}]"
set share [expr {100.0 * $spare_count / max(1, [llength $logic_cells])}]
lassign $spare_share_range low high
judge spare_share [expr {$share >= $low && $share <= $high}] \
    [format "%d spares, %.2f %% of %d logic cells, target %.1f to %.1f %%" $spare_count $share [llength $logic_cells] $low $high]

set served {}
foreach inst $logic_cells {
    lassign [$inst getLocation] x y
    set nearest ""
    foreach {area centre_x centre_y} $centres {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_area $area
        }
    }
    if {$nearest ne ""} {
        dict incr served $nearest_area
    }
}
set mean [expr {double([llength $logic_cells]) / max(1, [llength $centres] / 3)}]
lassign $spare_load_range low high
set loads {}
set uneven {}
dict for {area cells} $served {
    set clusters [llength [dict get $complete $area]]
    set load [expr {$cells / double($clusters) / $mean}]
    lappend loads [format "%s %.0f" $area [expr {$cells / double($clusters)}]]
    if {$load < $low || $load > $high} {
        lappend uneven $area
    }
}
judge spare_load [expr {[llength $centres] && [llength $uneven] == 0}] \
    [format "logic cells a cluster by area, %s, mean %.0f, each within %.2f to %.2f times the mean" \
        [join $loads {, }] $mean $low $high]

if {$failed} {
    puts "check_floorplan: $failed targets missed"
    exit 1
}
puts "check_floorplan: all targets met"
