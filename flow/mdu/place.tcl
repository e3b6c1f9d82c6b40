# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement, scan stitching and legalization
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers
read_constraints

# Memory test
# Each bank's collar is part of its wrapper, so the floorplan's read strip
# holds its registers in front of the bank's pins, where they drive
# A_BIST_* over a few tens of um. The controller broadcasts one registered
# word to all six collars, so it stands between them: in the middle of the
# channel, between the two rows of read strips, at the centre of the array.
# From there the far ends of the outer banks lie about 1.2 mm away.
#
# Only registers carry their unit's name, and the placer keeps a region's
# rows for its own group. Each group therefore also takes the logic that
# reads only its own cells or feeds only its own cells, such as a collar's
# compare of the read register with the expected word, which was otherwise
# pushed out of the channel to the north side of the banks. Logic shared
# between groups stays free.
proc sequential {inst} {
    regexp {^sg13g2_(s?df|dl[lh]|slgcp|lgcp)} [[$inst getMaster] getName]
}

proc enclose_logic {group} {
    set inside [dict create]
    foreach inst [$group getInsts] {
        dict set inside [$inst getName] 1
    }
    set frontier [$group getInsts]
    set added 0
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $inside [$cell getName]] || [$cell getGroup] ne "NULL" ||
                        [[$cell getMaster] isBlock] || [sequential $cell]} continue
                    if {[reads_inside $cell $inside] || [feeds_inside $cell $inside]} {
                        $group addInst $cell
                        dict set inside [$cell getName] 1
                        lappend next $cell
                        incr added
                    }
                }
            }
        }
        set frontier $next
    }
    return $added
}

# Every input of a cell comes from inside the group or from a tie cell
proc reads_inside {cell inside} {
    foreach pin [$cell getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        if {![dict exists $inside [[$driver getInst] getName]] &&
            ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Every load of a cell's output lies inside the group
proc feeds_inside {cell inside} {
    set loads 0
    foreach pin [$cell getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load getInst] eq $cell} continue
            if {![dict exists $inside [[$load getInst] getName]]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach group [$block getGroups] {
    if {![string match *read [$group getName]]} continue
    set collar 0
    foreach inst [$group getInsts] {
        if {[string match *.u_collar.* [$inst getName]]} {
            incr collar
        }
    }
    puts "memory test: $collar collar registers and [enclose_logic $group] cells of logic in [$group getName]"
}

# Array and middle channel
set array_x0   [[$block getDieArea] xMax]
set array_x1   0
set array_y0   [[$block getDieArea] yMax]
set channel_y0 0
set channel_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin])}]
    set array_x1 [expr {max($array_x1, [$box xMax])}]
    set array_y0 [expr {min($array_y0, [$box yMin])}]
    if {[$inst getOrient] eq "MX"} {
        set channel_y0 [expr {max($channel_y0, [$box yMax])}]
    } else {
        set channel_y1 [expr {min($channel_y1, [$box yMin])}]
    }
}

# Controller between the read strips, 700 um wide
# At 500 um its cells stood at 0.73 of the rows in the middle of the
# channel, and the tracks across the middle banks overflowed in global
# routing once the collars had grown.
set strip_y0 $channel_y0
set strip_y1 $channel_y1
foreach region [$block getRegions] {
    if {![string match *read [$region getName]]} continue
    foreach box [$region getBoundaries] {
        if {[$box yMin] == $channel_y0} {
            set strip_y0 [expr {max($strip_y0, [$box yMax])}]
        } elseif {[$box yMax] == $channel_y1} {
            set strip_y1 [expr {min($strip_y1, [$box yMin])}]
        }
    }
}
set controller_half_width [expr {round(350.0 * $dbu)}]
set controller_x [expr {($array_x0 + $array_x1) / 2}]
set region [odb::dbRegion_create $block mbist_controller]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$controller_x - $controller_half_width}] $strip_y0 \
    [expr {$controller_x + $controller_half_width}] $strip_y1
set group [odb::dbGroup_create $region mbist_controller]
# The crossing's core half stands with the controller too. It holds the
# banks and the injection of the test, which the controller and every
# collar's compare read in the cycle after; at the AHB slave on the west
# edge, those paths crossed up to 2 mm in one cycle. The crossing itself
# has a whole period for its wire.
set count 0
set crossing 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[string match u_mbist.* [$inst getName]]} {
        $group addInst $inst
        incr count
    } elseif {[string match u_mbist_cdc.* [$inst getName]] && [$inst findITerm CLK] ne "NULL" &&
              [get_name [get_property [get_pins [$inst getName]/CLK] clocks]] eq "core_clk"} {
        $group addInst $inst
        incr crossing
    }
}
if {!$count || !$crossing} {
    error "memory test: $count registers of the controller u_mbist, $crossing of its crossing's core half"
}
puts [format "memory test: controller of %d registers, %d of the crossing and %d cells of logic from %.1f to %.1f um, %.1f to %.1f um" \
    $count $crossing [enclose_logic $group] \
    [expr {($controller_x - $controller_half_width) / double($dbu)}] [expr {($controller_x + $controller_half_width) / double($dbu)}] \
    [expr {$strip_y0 / double($dbu)}] [expr {$strip_y1 / double($dbu)}]]

# A_BIST_EN has no timing arc, so no repair sees its net, and the
# flow check wants each bank's pin on its own register. The collar's
# mask gate reads the same register since release 2.2, and timing-driven
# placement had put buffers between the register and two banks' pins.
set_dont_touch [get_nets *.u_collar.bist_enable]

# Global placement
# The density leaves room in the wings for the tree and the repairs.
set density 0.60
global_placement -timing_driven -routability_driven -density $density

# Read regions
# The regions of the floorplan have seated each bank's read registers in
# front of its pins. The legalizer keeps a region's rows for its own group,
# which pushed the tie cells and buffers of the bank pins to the far side of
# the bank, so the regions end here and the registers stay where they are.
# The memory test controller's region ends with them.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Scan chains by location, then the scan enable gets its buffer tree
scan_stitch $flow_dir/scan_chains.txt

# Tie cells
# About 200 pins of every bank are tied off (A_BM, the BIST port, A_DLY).
# Each pin gets its own tie cell next to it in the channel strip, so no
# tie net leaves the strip in front of its bank.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

# Spare cells
# Clusters of spare gates for a metal-only change stand among the logic
# they may have to mend, about one for every 1,400 logic cells around
# them: eight in each engine wing, seven in the south centre, three in the
# loader channel and one at the AHB slave, which shares it with the west
# end of the west wing. Each cluster stands at the register nearest the
# middle of an equal share, from west to east, of its area's registers.
# They are made after the chains, so that no chain takes a spare
# flip-flop.
set spare_cells {
    sg13g2_inv_2     3
    sg13g2_buf_2     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_a21oi_1   1
    sg13g2_a22oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    2
    sg13g2_sdfrbpq_1 1
}
set spare_areas {
    east    8 {^u_sad_array\.g_engine\\?\[[0-5]\\?\]}
    west    8 {^u_sad_array\.g_engine\\?\[([6-9]|1[01])\\?\]}
    south   7 {^u_(mv_cost|cost_select|predictor|decision)\.}
    channel 3 {^u_(ref_loader|ref_store|cur_buffer|broadcast|search_ctrl)\.}
    ahb     1 {^u_ahb_slave\.}
}

# The loader channel is the middle channel between the two rows of banks,
# as found for the memory test above. Only its own registers count there,
# and no register within the array's span counts for another area.
# Each area takes its registers within its zone: the south centre is 700 um
# wide, the wings lie east and west of it, and the AHB cluster serves the
# 150 um along the west edge. At 162 MHz the placer pulls some engine
# registers into the south centre, beside the cost loops, and others onto
# the west edge; a wing's clusters would otherwise follow them there.
set middle_x   [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set south_half [expr {round(350.0 * $dbu)}]
set west_strip [expr {[[$block getCoreArea] xMin] + round(150.0 * $dbu)}]
# The placer may put either half of the engines in either wing, so each
# wing's clusters take the half that stands there.
set first_half {^u_sad_array\.g_engine\\?\[[0-5]\\?\]}
set sum_x 0.0
set count 0
foreach inst [$block getInsts] {
    if {[regexp $first_half [$inst getName]]} {
        set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
        incr count
    }
}
if {$count && $sum_x / $count < $middle_x} {
    set east_pattern [lindex $spare_areas 2]
    lset spare_areas 2 [lindex $spare_areas 5]
    lset spare_areas 5 $east_pattern
    puts "spares: engines 0 to 5 stand in the west wing"
} else {
    puts "spares: engines 0 to 5 stand in the east wing"
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set in_array [expr {$x >= $array_x0 && $x <= $array_x1 && $y >= $array_y0}]
    set in_channel [expr {$in_array && $y >= $channel_y0 && $y < $channel_y1}]
    foreach {area clusters pattern} $spare_areas {
        if {[regexp $pattern [$inst getName]]} {
            switch $area {
                channel { set inside $in_channel }
                east    { set inside [expr {!$in_array && $x > $middle_x + $south_half}] }
                west    { set inside [expr {!$in_array && $x < $middle_x - $south_half && $x > $west_strip}] }
                default { set inside [expr {!$in_array}] }
            }
            if {$inside} {
                dict lappend registers $area [list $x $y]
            }
            break
        }
    }
}
# The AHB cluster stands among all the cells of the west strip, the AHB
# slave's and the west wing's alike, since it is the nearest spare for both.
dict set registers ahb {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} continue
    lassign [$inst getLocation] x y
    if {$x <= $west_strip} {
        dict lappend registers ahb [list $x $y]
    }
}

set tie_cell   [[ord::get_db] findMaster sg13g2_tielo]
set tie_loads  8
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set core       [$block getCoreArea]
set spare_count 0
foreach {area clusters pattern} $spare_areas {
    set points [lsort -integer -index 0 [dict get $registers $area]]
    for {set index 0} {$index < $clusters} {incr index} {
        set share [lrange $points [expr {$index * [llength $points] / $clusters}] \
                                  [expr {($index + 1) * [llength $points] / $clusters - 1}]]
        set xs [lsort -integer [lmap point $share {lindex $point 0}]]
        set ys [lsort -integer [lmap point $share {lindex $point 1}]]
        set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
        set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
        set nearest ""
        foreach point $share {
            set distance [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                lassign $point centre_x centre_y
            }
        }
        set cluster $area$index

        set gates {}
        set flops {}
        foreach {master_name count} $spare_cells {
            set master [[ord::get_db] findMaster $master_name]
            regsub {^sg13g2_(.*)_[0-9]+$} $master_name {\1} kind
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$copy]
                if {[$master isSequential]} {
                    lappend flops $inst
                } else {
                    lappend gates $inst
                }
            }
        }

        # Every input is tied low, at most eight pins to a tie cell. The
        # gates and their ties are held through every repair. The
        # flip-flop and its own tie stay free, because the tree builder
        # stops on a flip-flop that may not be touched, and its clock pin
        # is tied, so the tree does not take it as a sink.
        set ties {}
        foreach group [list $gates $flops] held {1 0} {
            set pins {}
            foreach inst $group {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend pins $iterm
                    }
                }
            }
            for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
                set tie [odb::dbInst_create $block $tie_cell spare_${cluster}_tie_[llength $ties]]
                set net [odb::dbNet_create $block spare_${cluster}_low_[llength $ties]]
                [$tie findITerm L_LO] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $tie_loads - 1}]] {
                    $iterm connect $net
                }
                lappend ties $tie
                if {$held} {
                    $tie setDoNotTouch 1
                }
            }
            if {$held} {
                foreach inst $group {
                    $inst setDoNotTouch 1
                }
            }
        }

        # Two rows side by side at the cluster's place; legalization moves
        # them and their neighbours apart.
        set cells [concat $flops $gates $ties]
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set start_x [expr {max([$core xMin], $centre_x - $width / 4) / $site_width * $site_width}]
        set x $start_x
        set y [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height}]
        foreach inst $cells {
            if {$x - $start_x > $width / 2} {
                set x $start_x
                incr y $row_height
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
        }
        incr spare_count [expr {[llength $gates] + [llength $flops]}]
        puts [format "spares: cluster %-9s at %7.1f %6.1f, %d gates, %d flip-flop, %d ties" $cluster \
            [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $gates] [llength $flops] [llength $ties]]
    }
}
global_connect
puts "spares: $spare_count cells in [expr {[llength $spare_areas] / 3}] areas"

# Port buffers, then the limits of slew, load and fan-out
# The command leaves out the inputs under case analysis, which switch all
# the same, so these get theirs one by one.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in {core_clk fabric_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} continue
    }
    regsub -all {[^A-Za-z0-9]} $name _ label
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name input_$label -net_name ${label}_buffered
}
estimate_parasitics -placement
repair_design -case_ports

# Cells on a bank pin
# A tie cell or buffer that serves one bank pin alone moves to the channel
# side of that pin before legalization.
foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock]} continue
    set box [$bank getBBox]
    set pins_north [expr {[$bank getOrient] eq "MX"}]
    set moved 0
    foreach pin [$bank getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $bank || [$cell getPlacementStatus] ne "PLACED"} continue
            lassign [$cell getLocation] x y
            if {$pins_north ? $y >= [$box yMax] : $y < [$box yMin]} continue
            lassign [$pin getAvgXY] found pin_x pin_y
            $cell setLocation $pin_x [expr {$pins_north ? [$box yMax] + round(6 * $dbu) : [$box yMin] - round(10 * $dbu)}]
            incr moved
        }
    }
    puts "bank pins: $moved cells of [$bank getName] moved to its channel side"
}
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Timing at the slow corner, with the derates of the constraints
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $flow_dir/3_place.ends.rpt
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3 > $flow_dir/3_place.worst.rpt
foreach unit {u_cost_select u_predictor} {
    set ends [get_pins -quiet $unit*/D]
    puts "$unit: [llength $ends] register inputs"
    if {[llength $ends]} {
        report_checks -path_delay max -scenes slow -to $ends -fields {slew fanout} -digits 3 > $flow_dir/3_place.$unit.rpt
    }
}

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
