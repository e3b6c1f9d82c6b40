# -----------------------------------------------------------------------------
# list_spares.tcl : spare cells of the final layout, as a CSV list
# -----------------------------------------------------------------------------

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
    set rank [lsearch -exact $area_order $area]
    if {$rank < 0} {
        error "spare [$inst getName]: area $area is not one of $area_order"
    }
    lappend rows [list $rank $index [$inst getName] \
        [join [list $cluster $area [$inst getName] [$master getName] $role \
            [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] \
            [$inst getOrient] [expr {[$inst isDoNotTouch] ? "yes" : "no"}]] ,]]
    if {$role ne "tie"} {
        dict incr counts $area,$cluster
        dict incr counts cell,[$master getName]
    }
}
if {![llength $rows]} {
    error "no spare cells in $::env(STAGE_IN)"
}

set out [open $::env(SPARES_OUT) w]
puts $out "# spare cells of the final layout, written by scripts/list_spares.tcl (make spares-list); x and y are the lower-left corner in um"
puts $out "cluster,area,instance,cell,role,x_um,y_um,orientation,dont_touch"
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
puts "spares: $total cells in [llength $rows] rows with their ties, written to $::env(SPARES_OUT)"
