# -----------------------------------------------------------------------------
# report_hop_skew.tcl : clock skew across the scan hops, with and without delay cells
# -----------------------------------------------------------------------------
# Each flip-flop's scan input is followed back through buffers and delay
# cells to the flip-flop that drives it. For every such hop the late rising
# clock arrival at the capturing flip-flop less that at the launching one is
# taken at the fast corner on the routed extraction, and the hops are counted
# apart by whether a delay cell stands on them (the hold repair's cells). The
# report names the count, mean, median and largest skew of each kind, and the
# hops over 0.1 ns. A layout with no hop found fails.
source flow/setup.tcl
source flow/ports.tcl
load_stage $::env(STAGE_IN)
set_wire_values
set_layers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics $::env(FLOW_DIR)/parasitics/hop_skew
set block [ord::get_db_block]
set stats {}
set other_clock 0
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    # back from the scan input through buffers and delay cells
    set net [$scd getNet]
    set delays 0
    set launch ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
            incr delays
        } elseif {![string match sg13g2_buf_* $master]} {
            if {[$cell findITerm CLK] ne "NULL"} {
                set launch $cell
            }
            break
        }
        set net [[$cell findITerm A] getNet]
    }
    # a chain's first flip-flop takes its scan input from a port
    if {$launch eq ""} continue
    set capture_pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    set launch_pin  [get_pins [get_full_name [get_cells [$launch getName]]]/CLK]
    # the fabric chain and the falling-edge heads are counted apart
    if {[catch {rise_arrival $capture_pin fast core_clk} capture] || [catch {rise_arrival $launch_pin fast core_clk} launch_time] \
            || $capture eq "" || $launch_time eq ""} {
        incr other_clock
        continue
    }
    dict lappend stats [expr {$delays > 0 ? "with_delay" : "no_delay"}] [expr {$capture - $launch_time}]
}
puts "hops not timed on core_clk's rising edge (fabric chain, falling-edge heads): $other_clock"
if {![dict exists $stats no_delay] && ![dict exists $stats with_delay]} {
    error "hop skew: no scan hop found"
}
foreach k {no_delay with_delay} {
    if {![dict exists $stats $k]} {
        puts "hops $k n 0"
        continue
    }
    set v [dict get $stats $k]
    set n [llength $v]
    set s 0.0
    set big 0
    foreach x $v {
        set s [expr {$s + $x}]
        if {$x > 0.1} { incr big }
    }
    set sorted [lsort -real $v]
    puts [format "hops %s n %d mean_skew %.3f median %.3f over_0.1 %d max %.3f" $k $n \
              [expr {$s / $n}] [lindex $sorted [expr {$n / 2}]] $big [lindex $sorted end]]
}
