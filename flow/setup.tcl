# -----------------------------------------------------------------------------
# setup.tcl : libraries, corners, wire values and stage loading
# -----------------------------------------------------------------------------

set design     $::env(DESIGN_TOP)
set flow_dir   $::env(FLOW_DIR)

set_thread_count $::env(THREADS)

# The layout tool's own commands, in the hooks
foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
}

# Corners
# The macros' fast views are characterized at -55 C, the cells' at -40 C.
define_corners slow fast typ

read_liberty -corner slow $::env(STDCELL_SLOW_LIB)
read_liberty -corner fast $::env(STDCELL_FAST_LIB)
read_liberty -corner typ  $::env(STDCELL_TYP_LIB)
foreach corner {slow fast typ} {
    foreach lib $::env(MACRO_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# Open a stage: the synthesized netlist, or the database of the stage before
proc load_stage {from} {
    global design
    if {[file extension $from] eq ".odb"} {
        read_db $from
    } else {
        read_lef $::env(TECH_LEF)
        read_lef $::env(STDCELL_LEF)
        foreach lef $::env(MACRO_LEFS) {
            read_lef $lef
        }
        read_verilog $from
        link_design $design
    }
}

# Wire values for estimates, by corner
# Nominal values per um from the kit's flow, with each corner's
# capacitance factor of flow/parasitics.tcl on the capacitance alone.
source flow/parasitics.tcl
array set layer_rc {
    Metal1 {8.54576E-03 1.0E-10}
    Metal2 {2.53519E-03 1.69121E-04}
    Metal3 {1.54329E-03 1.82832E-04}
    Metal4 {6.31424E-04 1.66454E-04}
    Metal5 {6.84051E-04 8.57431E-05}
}

proc set_wire_values {} {
    global layer_rc cap_scale
    foreach corner {slow fast typ} {
        set k $cap_scale($corner)
        foreach layer [array names layer_rc] {
            lassign $layer_rc($layer) res cap
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $k}]
        }
        set_wire_rc -corner $corner -signal -layers {Metal2 Metal3}
        set_wire_rc -corner $corner -clock  -layers {Metal4 Metal5}
    }
}

# Routing layers
# Signals and clocks keep to Metal1 to Metal5. TopMetal1 carries the grid
# and TopMetal2 is the chip's. The clock trunk's 1,500 um from the pin's
# buffer and the engine gate's two wing spines keep to Metal4 and Metal5,
# whose resistance is under half of Metal3's. The trunk's end net stays
# free: held there too, its wires crowded the channel below the centre
# bank column and global routing overflowed.
proc set_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    hold_net_layers Metal4-Metal5 [get_nets -quiet {core_clk_trunk_net_1 clkbuf_engine_*_spine_net}]
}

# Written pin order
# Returns {name edge layer position} for every pin of the order file, the
# position in um along the edge from the die's lower-left corner.
proc read_pin_order {path} {
    set pins {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set names [lassign $line group edge layer start pitch]
        if {$edge ni {north south west east} || ![string is double -strict $start] ||
            ![string is double -strict $pitch] || ![llength $names]} {
            error "pin order: unreadable line '$line'"
        }
        set index 0
        foreach name $names {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
                set step [expr {$last >= $first ? 1 : -1}]
                set bits {}
                for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                    lappend bits "$bus\[$bit\]"
                }
            } else {
                set bits [list $name]
            }
            foreach bit $bits {
                lappend pins [list $bit $edge $layer [format %.3f [expr {$start + $index * $pitch}]]]
                incr index
            }
        }
    }
    close $handle
    return $pins
}

# Constraints of the functional mode
# The repairs hold slews to 2.2 ns, 12% under the cells' 2.507 ns limit.
# The margin dates from the routed repair's nominal extraction, 12% under
# sign-off's slow capacitance, and stays until a layout repaired on the
# scaled wires has been checked without it.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FUNC)
    set_max_transition 2.2 [current_design]
}

# Shift mode beside the functional one, at the fast corner, so that hold
# repair sees the scan paths that case analysis hides in functional mode
proc read_shift_mode {} {
    read_sdc -mode shift $::env(SDC_SHIFT)
    define_scene shift_fast -mode shift -liberty [list $::env(STDCELL_FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
    set_propagated_clock [all_clocks]
}

# Capture mode beside them, at the fast corner, so that hold repair also sees
# the reset releases that test_mode passes straight to the flip-flops
proc read_capture_mode {} {
    read_sdc -mode capture $::env(SDC_CAPTURE)
    define_scene capture_fast -mode capture -liberty [list $::env(STDCELL_FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]
    set_propagated_clock [all_clocks]
}

# Open a stage after the clock tree, with the functional constraints on the
# propagated tree
proc load_clocked_stage {from} {
    load_stage $from
    set_wire_values
    set_layers
    set ::clock_tree_built 1
    read_constraints
    read_shift_mode
    read_capture_mode
}

# Slack of a stage, and its worst setup and hold paths
proc report_stage {name} {
    global flow_dir
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_checks -path_delay max -scenes slow -fields {slew fanout} -digits 3 > $flow_dir/$name.worst.rpt
    report_checks -path_delay min -scenes fast -fields {slew fanout} -digits 3 > $flow_dir/$name.hold.rpt
}
