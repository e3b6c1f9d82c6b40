# -----------------------------------------------------------------------------
# floorplan.tcl : outline, macro array, keep-outs and pin placement
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

load_stage $::env(STAGE_IN)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Area of the netlist
# Utilization counts cells and macros over the core. The flip-flops are
# counted at the size of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# A 4:1 die at the starting utilization. The outline was frozen with the
# RTL from the 12-engine netlist, so the fixed size below replaces the
# estimate: 200 rows of 6,447 sites, whose die with the margins is
# 3114.72 x 778.68 um.
set utilization 0.52
set aspect      4.0
set fixed_core  {3094.56 756.00}

set site_width 0.48
set row_height 3.78
if {[llength $fixed_core]} {
    lassign $fixed_core core_width core_height
} else {
    set core_total [expr {($cell_area + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_total * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
}
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Margins are whole rows and tracks, so that the tracks below fall between
# the rails.
set margin_x 10.08
set margin_y 11.34
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f %%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -rows  [expr {round($core_height / $row_height)}] \
    -sites [expr {round($core_width / $site_width)}] \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_wire_values
set_layers

# Macro array
# Two rows of three columns in the north centre. The signal pins of every
# bank lie on its south edge, so the top row stands unrotated and the bottom
# row is mirrored, and both face the middle channel that holds the read
# registers, the loader and the broadcast root.
proc find_macro {macros pattern} {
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

set columns {
    {*u_bank_top0*u_macro        *u_bank_top1*u_macro}
    {*u_cur_buffer*u_bank*u_macro *u_neighbor_bank*u_macro}
    {*u_bank_bot0*u_macro        *u_bank_bot1*u_macro}
}
set column_gap    60.0
set channel       80.0
set north_channel 40.0
set halo          4.0

proc snap {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

set column_width 0.0
set row_depth    0.0
foreach column $columns {
    foreach pattern $column {
        set master [[find_macro $macros $pattern] getMaster]
        set column_width [expr {max($column_width, [$master getWidth] / double($dbu))}]
        set row_depth    [expr {max($row_depth, [$master getHeight] / double($dbu))}]
    }
}
set array_width   [expr {3 * $column_width + 2 * $column_gap}]
set array_x       [snap [expr {$core_llx + ($core_width - $array_width) / 2}] $site_width]
set top_pins_y    [expr {$core_lly + [snap [expr {$core_ury - $north_channel - $row_depth - $core_lly}] $row_height]}]
set bottom_pins_y [expr {$core_lly + [snap [expr {$top_pins_y - $channel - $core_lly}] $row_height]}]
set array_top     [expr {$top_pins_y + $row_depth}]
set array_bottom  [expr {$bottom_pins_y - $row_depth}]

set column_x {}
foreach column $columns {
    set x [snap [expr {$array_x + [llength $column_x] * ($column_width + $column_gap)}] $site_width]
    lappend column_x $x
    lassign $column upper lower
    set inst [find_macro $macros $upper]
    place_macro -macro_name [$inst getName] -location [list $x $top_pins_y] -orientation R0 -exact
    set inst [find_macro $macros $lower]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$bottom_pins_y - $height}]] -orientation MX -exact
}

foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-48s %-32s %-3s at %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep-outs
# Rows are cut a halo wide around every macro.
tapcell -halo_width_x $halo -halo_width_y $halo

# Column gaps
# The gaps carry the pixel nets down to the loader and the broadcast out to
# the wings. A density cap leaves most of their area to the wires.
foreach left [lrange $column_x 0 1] right [lrange $column_x 1 2] {
    set gap_llx [expr {$left + $column_width + $halo}]
    set gap_urx [expr {$right - $halo}]
    create_blockage -region [list $gap_llx $array_bottom $gap_urx $bottom_pins_y] -max_density 20
    create_blockage -region [list $gap_llx $top_pins_y   $gap_urx $array_top]     -max_density 20
}

# Pocket above the current buffer
# The current buffer is shorter than the reference banks, which leaves a
# pocket between its top edge and the array's. Cells there reach the middle
# channel only across the macro, where few tracks cross: with 1,162 cells
# in it, global routing over the macro ran short on 2,314 gcell edges. A
# density cap sends them to the channel and the north channel.
set box [[find_macro $macros [lindex $columns 1 0]] getBBox]
set pocket_y0 [expr {[$box yMax] / double($dbu) + $halo}]
if {$pocket_y0 < $array_top} {
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] $pocket_y0 \
                                 [expr {[$box xMax] / double($dbu)}] $array_top] -max_density 20
}

# Pins
# Every pin stands where the written pin order puts it, so that the order
# does not follow the netlist.
set pin_depth 0.72
set pin_width 0.20
foreach pin [read_pin_order constraints/mdu.pins] {
    lassign $pin name edge layer position
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order: $name is no port of $design"
    }
    switch $edge {
        north { set location [list $position $die_height]; set size [list $pin_width $pin_depth] }
        south { set location [list $position 0.0];         set size [list $pin_width $pin_depth] }
        west  { set location [list 0.0 $position];         set size [list $pin_depth $pin_width] }
        east  { set location [list $die_width $position];  set size [list $pin_depth $pin_width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
        error "pin order: [$bterm getName] has no place"
    }
}

# Scan flip-flops
# Before the grid, so that the swapped cells get their supply pins joined.
scan_swap

# Read registers
# Each bank's read registers and memory test collar stand in a strip of the
# middle channel in front of its pins, so the bank's 5.2 ns read keeps its
# short wire. The two strips leave the channel's middle free for the
# memory test controller and the loader. Release 2.2's collars, with the
# injection mask and the falling-edge data stage, need 30 um.
set read_depth 30.0
foreach inst $macros {
    set prefix [string range [$inst getName] 0 end-[string length u_macro]]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {[$box yMin] - round($read_depth * $dbu)}]
        set y1 [$box yMin]
    } else {
        set y0 [$box yMax]
        set y1 [expr {[$box yMax] + round($read_depth * $dbu)}]
    }
    set region [odb::dbRegion_create $block "${prefix}read"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "${prefix}read"]
    set count 0
    foreach cell [$block getInsts] {
        if {[string match $prefix* [$cell getName]] && ![[$cell getMaster] isBlock]} {
            $group addInst $cell
            incr count
        }
    }
    puts "read registers: $count of [$inst getName] in the channel"
}

# Cost loops, predictor and decision
# Their registers stand in the south centre between the engine wings, at
# the head of the result chain and in front of the descriptor pins. The
# neighbour bank's read registers keep their place in the channel.
set decision_half_width 350.0
set decision_box [list [expr {round(($core_llx + $core_width / 2 - $decision_half_width) * $dbu)}] [expr {round($core_lly * $dbu)}] \
                      [expr {round(($core_llx + $core_width / 2 + $decision_half_width) * $dbu)}] [expr {round(($array_bottom - 20.0) * $dbu)}]]
set region [odb::dbRegion_create $block decision]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$decision_box
set group [odb::dbGroup_create $region decision]
set count 0
foreach cell [$block getInsts] {
    if {[regexp {^u_(mv_cost|cost_select|predictor|decision)\.} [$cell getName]] && ![[$cell getMaster] isBlock] &&
        [$cell getGroup] eq "NULL"} {
        $group addInst $cell
        incr count
    }
}
puts "decision: $count cells in the south centre"

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
