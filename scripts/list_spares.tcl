# -----------------------------------------------------------------------------
# list_spares.tcl : spare cells of the final layout, as a CSV list
# -----------------------------------------------------------------------------

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Use of each spare
# A spare is in use when its output drives a load, and a tie cell when it
# still ties an input of a spare in use. A spare with no load whose inputs
# have left the ties is marked partial, which the floorplan check rejects.
proc has_loads {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc on_tie {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

set uses {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind eq "tie"} continue
    set use free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [has_loads $net]} {
            set use [$net getName]
        }
    }
    if {$use eq "free"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![on_tie $iterm]} {
                set use partial
            }
        }
    }
    dict set uses [$inst getName] $use
}

foreach inst [$block getInsts] {
    if {![regexp {^spare_[a-z]+[0-9]+_tie_[0-9]+$} [$inst getName]]} continue
    set use free
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set load [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && (![dict exists $uses $load] || [dict get $uses $load] ne "free")} {
                set use [$net getName]
            }
        }
    }
    dict set uses [$inst getName] $use
}

# Spares by cluster
# Areas in the order of the floorplan from west to east, then the channel
# and the AHB slave; clusters and cells in name order within each.
set area_order {west south east channel ahb}
set rows {}
set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(([a-z]+)([0-9]+))_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster area index kind]} continue
    set master [$inst getMaster]
    if {$kind eq "tie"} {
        set role tie
    } elseif {[$master isSequential]} {
        set role flip-flop
    } else {
        set role gate
    }
    lassign [$inst getLocation] x y
    set use [dict get $uses [$inst getName]]
    set rank [lsearch -exact $area_order $area]
    if {$rank < 0} {
        error "spare [$inst getName]: area $area is not one of $area_order"
    }
    lappend rows [list $rank $index [$inst getName] \
        [join [list $cluster $area [$inst getName] [$master getName] $role \
            [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [$inst getOrient] [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $use] ,]]
    if {$role ne "tie"} {
        dict incr counts $area,$cluster
        dict incr counts cell,[$master getName]
        dict incr counts use,[expr {$use in {free partial} ? $use : "used"}]
    }
}
if {![llength $rows]} {
    error "no spare cells in $::env(STAGE_IN)"
}

set out [open $::env(SPARES_OUT) w]
set target [expr {[info exists ::env(SPARES_TARGET)] ? $::env(SPARES_TARGET) : "spares-list"}]
puts $out "# spare cells of the final layout, written by scripts/list_spares.tcl (make $target); x and y are the lower-left corner in um"
puts $out "cluster,area,instance,cell,role,x_um,y_um,orientation,dont_touch,use"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $rows]]] {
    puts $out [lindex $row 3]
}
close $out

# Summary for the log
set total 0
foreach area $area_order {
    set clusters 0
    set cells 0
    dict for {key count} $counts {
        if {[string match $area,* $key]} {
            incr clusters
            incr cells $count
        }
    }
    incr total $cells
    puts [format "spares %-8s %2d clusters, %3d cells" $area $clusters $cells]
}
dict for {key count} $counts {
    if {[string match cell,* $key]} {
        puts [format "spares %-18s %3d" [string range $key 5 end] $count]
    }
}
foreach use {used free partial} {
    if {[dict exists $counts use,$use]} {
        puts [format "spares %-18s %3d" $use [dict get $counts use,$use]]
    }
}
puts "spares: $total cells in [llength $rows] rows with their ties, written to $::env(SPARES_OUT)"
