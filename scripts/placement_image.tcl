# -----------------------------------------------------------------------------
# placement_image.tcl : placed cells coloured by unit, for the plan
# -----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Units by instance prefix
# Each group is a highlight group of the viewer, whose colour is fixed.
# The search controller is a unit of its own but is drawn grey with the
# cells that the layout flow added.
set groups {
     0 "#00ff00" "engines"                            {u_sad_array}
     1 "#ffff00" "loader, banks, broadcast"           {u_ref_loader u_ref_store u_cur_buffer u_broadcast}
     3 "#ff00ff" "cost, compare, predictor, decision" {u_mv_cost u_cost_select u_predictor u_decision}
     2 "#00ffff" "AHB slave, crossings"               {u_ahb_slave u_config_cdc u_core_reset_sync u_fabric_reset_sync}
    -1 "#a0a0a4" "search control, buffers, others"    {u_search_ctrl}
     4 "#ff0000" "spare cells, ringed by cluster"     {}
}

proc unit_of_name {name} {
    foreach {group color text prefixes} $::groups {
        foreach prefix $prefixes {
            if {[string match "${prefix}\[./\]*" $name]} {
                return $group
            }
        }
    }
    return ""
}

# Seeds and cells to colour
# Synthesis names only the flip-flops and the banks after their units. Its
# anonymous gates (_N_, and remapN from timing repair) take the unit of the
# named cells nearest to them through the netlist. Buffers and ports added
# by the layout flow stay grey and pass no unit on.
set macros {}
set frontier {}
set unit {}
set open {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        continue
    }
    set group [unit_of_name $name]
    if {$group ne ""} {
        dict set unit $inst $group
        lappend frontier $inst
    } elseif {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
        dict set open $inst 1
    }
}
if {![llength $frontier] || [llength $macros] != 6} {
    error "found [llength $frontier] named unit cells and [llength $macros] banks, expected six banks"
}

# Nearest unit
# One step per pass. A cell reached by several units in one pass takes
# the unit of most of its labelled neighbours. Nets of more than 32 pins
# (clocks, resets, enables) join no cells.
set max_pins 32
while {[llength $frontier]} {
    set votes {}
    foreach inst $frontier {
        set group [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $max_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $open $neighbour]} {
                    dict lappend votes $neighbour $group
                }
            }
        }
    }
    set frontier {}
    dict for {inst list} $votes {
        set count {}
        foreach group $list {
            dict incr count $group
        }
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
        dict set unit $inst $best
        dict unset open $inst
        lappend frontier $inst
    }
}

# Highlights
set counts {}
dict for {inst group} $unit {
    dict incr counts $group
    if {$group >= 0} {
        gui::highlight_inst [$inst getName] $group
    }
}
foreach {group color text prefixes} $groups {
    if {$group == 4} continue
    puts [format "unit %-42s cells %6d" $text [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]]
}
puts [format "unit %-42s cells %6d" "unreached gates" [dict size $open]]

# Spare cells
# Too small to see at this scale alone, so each cluster gets a ring at the
# middle of its cells as well.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster]} {
        gui::highlight_inst [$inst getName] 4
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
}
dict for {cluster points} $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
    add_label -position [list $x $y] -anchor center -color "#ff0000" -size 28 "\u25cb"
}
puts [format "unit %-42s cells %6d in %d clusters" "spare cells and their ties" \
    [tcl::mathop::+ 0 {*}[lmap {cluster points} $clusters {llength $points}]] [dict size $clusters]]

# Display
# Instances only: no layers, tracks, rows or pin markers.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Instances/*" visible true

# Bank labels
# A bank is named after its unit: u_ref_store.u_bank_top0.u_macro gives
# bank_top0, u_cur_buffer.u_bank.u_macro gives cur_buffer.
set die     [$block getDieArea]
set die_x0  [expr {[$die xMin] / double($dbu)}]
set die_y0  [expr {[$die yMin] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set height  [expr {$die_y1 - $die_y0}]

foreach inst $macros {
    set parts [lsearch -all -inline -not -exact [split [$inst getName] "./"] u_macro]
    set label [lindex $parts end]
    if {$label eq "u_bank"} {
        set label [lindex $parts end-1]
    }
    set label [regsub {^u_} $label ""]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color white -size 18 $label
}

# Legend
# Two lines of three columns under the die, each entry in its colour.
set column  [expr {($die_x1 - $die_x0) / 3.0}]
set entry   0
foreach {group color text prefixes} $groups {
    set x [expr {$die_x0 + ($entry % 3) * $column}]
    set y [expr {$die_y0 - (0.05 + 0.06 * ($entry / 3)) * $height}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 16 "\u25a0 $text"
    incr entry
}

file delete -force $::env(IMAGE_OUT)
set area [list [expr {$die_x0 - 10}] [expr {$die_y0 - 0.15 * $height}] [expr {$die_x1 + 10}] [expr {$die_y1 + 10}]]
save_image -area $area -resolution 2.0 $::env(IMAGE_OUT)
if {![file exists $::env(IMAGE_OUT)]} {
    error "no picture written to $::env(IMAGE_OUT)"
}
