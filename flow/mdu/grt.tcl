# -----------------------------------------------------------------------------
# grt.tcl : global route, repair on routed estimates, antennas, fill
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)

# Global route
# Capacity is held below the tracks on the lower layers, where the pins and
# the cells' own wiring take tracks, which speeds detailed routing up.
# Metal4 and Metal5 keep most of theirs, because the gaps between the bank
# columns carry the north-south nets on Metal4 and the east-west nets over
# the banks have only Metal5.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10
global_route -congestion_report_file $flow_dir/5_grt.congestion.rpt

# Repair on global-route wires
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Hold is not repaired here. Global routing puts some clock nets far longer
# than they are routed: the pixel registers in the north channel were
# clocked 0.43 ns late at the fast corner on its wires, against their
# routed arrival, and the repair strung four delay cells, 2.8 ns at the slow
# corner, in front of each, which then bound setup. Hold is repaired on the
# tree stage's estimates and, last, on the extracted routed design.
repair_design
repair_timing -setup

# Test-control logic beside its loads
# A gate whose inputs all come from the scan_en and test_mode trees is held
# constant in every mode too, so no repair sees its slew or span. Synthesis
# made one gate of the six collars' enables of their pins (neither
# test_mode nor scan_en), and its nor2_1 drove the six banks over 2.5 mm,
# 4.70 ns of slew at slow against the cells' 2.507 ns. Each load that lies
# over 100 um from such a gate gets a copy of it at its side, whose inputs
# come from the nearest net of the same trees with the same sense.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tree_nets [dict create]
foreach port {scan_en test_mode} {
    set todo [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net inverted
        dict set tree_nets [$net getName] [list $port $inverted $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
            set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$out ne "NULL" && ![dict exists $tree_nets [$out getName]]} {
                lappend todo [list $out [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        }
    }
}
proc net_point {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        return [list $x $y]
    }
    set box [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
    set box [lindex [$box getBoxes] 0]
    return [list [$box xMin] [$box yMin]]
}
set copies 0
set gates {}
dict for {name entry} $tree_nets {
    foreach iterm [[lindex $entry 2] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv|sdf|slgcp|df)} [[$inst getMaster] getName]] ||
            [[$inst getMaster] isBlock] || $inst in $gates} continue
        set constant 1
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![dict exists $tree_nets [[$pin getNet] getName]]} {
                set constant 0
            }
        }
        if {$constant} {
            lappend gates $inst
        }
    }
}
foreach gate $gates {
    set output ""
    foreach pin [$gate getITerms] {
        if {[$pin isOutputSignal]} {
            set output $pin
        }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    lassign [$output getAvgXY] found gate_x gate_y
    foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= 100 * $dbu} continue
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$copies"]
        set net [odb::dbNet_create $block "[$gate getName]_copy_${copies}_out"]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        $load disconnect
        $load connect $net
        foreach pin [$gate getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            lassign [dict get $tree_nets [[$pin getNet] getName]] port inverted
            set nearest ""
            dict for {name entry} $tree_nets {
                lassign $entry other_port other_inverted other
                if {$other_port ne $port || $other_inverted != $inverted} continue
                lassign [net_point $other] net_x net_y
                set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                    set source $other
                }
            }
            [$copy findITerm [[$pin getMTerm] getName]] connect $source
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        odb::dbInst_destroy $gate
    }
}
puts "test-control logic: $copies copies of [llength $gates] gates beside their loads"

# Test-control trees
# scan_en and test_mode are held by case analysis in every mode, so the
# repairs see no edge on their buffer trees and leave size-1 drivers there,
# which sign-off's slew check still judges (2.84 ns on an inverter driving
# 0.4 pF against 2.507 ns). Each buffer or inverter of the two trees takes
# size 8 where its net spans over 100 um or drives over 4 pins, else size 4,
# and is held from later repairs.
set resized [dict create]
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
            set out [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$out eq "NULL"} continue
            lappend nets $out
            set box [odb::Rect]
            $box mergeInit
            set loads 0
            foreach pin [$out getITerms] {
                lassign [$pin getAvgXY] found x y
                $box merge [odb::Rect "" $x $y $x $y]
                if {[$pin isInputSignal]} {
                    incr loads
                }
            }
            set span [expr {double([$box dx] + [$box dy]) / $dbu}]
            set size [expr {$span > 100.0 || $loads > 4 ? 8 : 4}]
            regexp {_([0-9]+)$} [[$inst getMaster] getName] -> now
            if {$now < $size} {
                replace_cell $inst sg13g2_${kind}_$size
                dict incr resized sg13g2_${kind}_$size
            }
            $inst setDoNotTouch 1
        }
    }
}
puts "test-control trees: $resized"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/5_grt.congestion.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect

# Fill before detailed routing
# Fill cells only: the decap cells break rule M1.b beside routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_grt

write_db  $flow_dir/5_grt.odb
write_def $flow_dir/5_grt.def
