# -----------------------------------------------------------------------------
# route.tcl : changed nets routed with every other net held
# -----------------------------------------------------------------------------
# A scratch session from the patched DEF. The router moves wires of other
# nets to make way, so every net that keeps its wiring is made special,
# its shapes special wires that nothing can move, and only the changed
# nets are routed, on Metal2 and Metal3. A tapped register net is held too:
# its new input is joined to its held wiring through a temporary pin on the
# nearest of its Metal2 or Metal3 shapes. Only the changed nets' wiring is
# kept from this session; the splice puts it into the patched layout.

set eco_dir $::env(ECO_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}
set route_nets [read_names $eco_dir/nets_route.txt]
set tap_nets   [read_names $eco_dir/nets_tap.txt]

# Window of the change
# Nets outside it are only emptied, and the layers of the change are
# blocked outside it, so that no new wire can leave it.
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name [concat $route_nets $tap_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
}
set margin [expr {40 * $dbu}]
set die [$block getDieArea]
set x_min [expr {max([$die xMin], int($x_min) - $margin)}]
set y_min [expr {max([$die yMin], int($y_min) - $margin)}]
set x_max [expr {min([$die xMax], int($x_max) + $margin)}]
set y_max [expr {min([$die yMax], int($y_max) + $margin)}]
puts [format "route: window %.1f %.1f to %.1f %.1f um" [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
    [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shapes of a net's wiring: {layer box} for wires, {via x y} for vias
proc wire_shapes {net} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc hold_net {net shapes} {
    global held_nets
    lappend held_nets $net
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
}

# Held nets
set held_nets {}
set held 0
set emptied 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [lsearch -exact $route_nets $name] >= 0 || [lsearch -exact $tap_nets $name] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
            odb::dbWire_destroy $wire
            incr emptied
        } else {
            hold_net $net [wire_shapes $net]
            incr held
        }
    }
    $net setSpecial
}
puts "route: $held nets held as special wiring, $emptied outside the window emptied"

# Tapped register nets
# The net keeps only the new input and a pin on its held shape nearest to
# that input. Short shapes are left out: they are the patches that the
# router lays at vias, which the wiring check does not take as joints.
set shortest [expr {2 * $dbu}]
foreach name $tap_nets {
    set net [$block findNet $name]
    set shapes [wire_shapes $net]
    set target NULL
    foreach iterm [$net getITerms] {
        if {[string match "spare_*" [[$iterm getInst] getName]]} {
            set target $iterm
        }
    }
    if {$target eq "NULL"} {
        error "route: tapped net $name has no spare input"
    }
    lassign [centre_of [$target getInst]] tx ty
    set best {}
    set best_distance 1e12
    foreach shape $shapes {
        lassign $shape kind layer x1 y1 x2 y2
        if {$kind ne "wire" || [$layer getName] ni {Metal2 Metal3}} continue
        if {max($x2 - $x1, $y2 - $y1) < $shortest} continue
        set dx [expr {$tx < $x1 ? $x1 - $tx : ($tx > $x2 ? $tx - $x2 : 0)}]
        set dy [expr {$ty < $y1 ? $y1 - $ty : ($ty > $y2 ? $ty - $y2 : 0)}]
        if {$dx + $dy < $best_distance} {
            set best_distance [expr {$dx + $dy}]
            set best $shape
        }
    }
    if {$best eq {}} {
        error "route: tapped net $name has no Metal2 or Metal3 wire"
    }
    hold_net $net $shapes
    foreach iterm [$net getITerms] {
        if {$iterm ne $target} {
            $iterm disconnect
        }
    }
    # The pin is a square of the wire's width at the point nearest the
    # input, so that the branch ends on the held wire and does not run
    # along it
    lassign $best kind layer x1 y1 x2 y2
    if {$x2 - $x1 > $y2 - $y1} {
        set half [expr {($y2 - $y1) / 2}]
        set x [expr {min(max($tx, $x1 + $half), $x2 - $half)}]
        set x1 [expr {$x - $half}]
        set x2 [expr {$x + $half}]
    } else {
        set half [expr {($x2 - $x1) / 2}]
        set y [expr {min(max($ty, $y1 + $half), $y2 - $half)}]
        set y1 [expr {$y - $half}]
        set y2 [expr {$y + $half}]
    }
    set bterm [odb::dbBTerm_create $net eco_tap_$name]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts [format "route: tap %s on %s at %.2f %.2f, %.1f um from %s" $name [$layer getName] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$best_distance / double($dbu)}] [[$target getInst] getName]]
}

# Cells outside the window go, so that the router looks for ways into the
# pins of the window's cells alone
set removed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "route: $removed cells outside the window removed from the scratch session"

# Layers of the change blocked outside the window
foreach name {Metal1 Metal2 Metal3} {
    set layer [$tech findLayer $name]
    foreach box [list [list [$die xMin] [$die yMin] $x_min [$die yMax]] [list $x_max [$die yMin] [$die xMax] [$die yMax]] \
                      [list $x_min [$die yMin] $x_max $y_min] [list $x_min $y_max $x_max [$die yMax]]] {
        lassign $box x1 y1 x2 y2
        if {$x2 > $x1 && $y2 > $y1} {
            odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
        }
    }
}

# Route
# No diode can be added, so antennas are cured by layer hops alone; the
# router's options for that come from the environment.
set cells [llength [$block getInsts]]
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 -output_drc $eco_dir/2_route.scratch_drc.rpt \
    {*}$::env(ECO_ROUTE_OPTIONS)
if {[llength [$block getInsts]] != $cells} {
    error "route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

foreach name [concat $route_nets $tap_nets] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "route: $name is not routed"
        }
        continue
    }
    puts [format "route: net %-28s %7.1f um" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
}

# Only the changed nets' wiring is written: the held shapes go, as some of
# them are patches that a special wire can't express
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $eco_dir/2_route.def
