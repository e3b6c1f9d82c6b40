# -----------------------------------------------------------------------------
# report_insertion.tcl : core clock insertion delay split by tree part
# -----------------------------------------------------------------------------
# Each core_clk register's clock path is followed back to the pin and cut
# into the trunk, the branches, the clock gates and the leaf. Times are
# rising arrivals without the derates, as sign-off gives the clock's mean
# arrival.

source flow/setup.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers

# A test case may spoil the design first, to show that the report fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_timing_derate

# Parasitics
# Sign-off's own SPEF files, one a corner, where a folder of them is given;
# else the flow's extraction on a routed layout, or estimates on a tree.
set corners {slow typ fast}
set spef_dir [expr {[info exists ::env(INSERTION_SPEF_DIR)] ? $::env(INSERTION_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach corner $corners {
        set files [glob -nocomplain -directory $spef_dir ${corner}_*.spef]
        if {[llength $files] != 1} {
            puts "FAIL parasitics: [llength $files] SPEF files for corner $corner in $spef_dir"
            exit 1
        }
        read_spef -corner $corner [lindex $files 0]
        puts "parasitics: $corner [lindex $files 0]"
    }
} else {
    source scripts/layout_parasitics.tcl
    puts "parasitics: [read_layout_parasitics $::env(FLOW_DIR)/parasitics/insertion]"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock core_clk
set parts {trunk branches gate leaf}
set failed 0

proc fail {text} {
    global failed
    puts "FAIL $text"
    incr failed
}

# Arrival at a pin, in ns
# The tree holds no inverter today, but the edge is followed all the same.
set arrivals [dict create]
proc arrival {pin corner edge} {
    global arrivals clock
    set key "$corner $edge $pin"
    if {[dict exists $arrivals $key]} {
        return [dict get $arrivals $key]
    }
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {![llength $object]} {
        set object [get_ports -quiet $pin]
    }
    if {![llength $object]} {
        error "no pin $pin"
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $object]
    set pattern [format {^\(%s \^\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $clock]
    foreach line [split $text "\n"] {
        if {[regexp $pattern $line -> rise_early rise_late fall_early fall_late]} {
            set late [expr {$edge eq "r" ? $rise_late : $fall_late}]
            if {$late ne "---"} {
                dict set arrivals $key $late
                return $late
            }
        }
    }
    error "no $edge arrival of $clock at $pin"
}

# Clock path of a register pin, from the pin outward
# Each stage is {instance part input output}; the walk ends at the clock's
# port and fails on any other driver it can't pass. Every path must pass
# the trunk. A register straight under a gate has no leaf, but each part
# must be met on some path.
set trunk_cells {}
foreach inst [$block getInsts] {
    if {[string match core_clk_trunk_buf_* [$inst getName]]} {
        lappend trunk_cells [$inst getName]
    }
}
if {![llength $trunk_cells]} {
    fail "trunk: no core_clk_trunk_buf_* cell in the layout"
    exit 1
}

proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return "NULL"
    }
    return [lindex $inputs 0]
}

set port_net [[$block findBTerm $clock] getNet]
proc clock_path {iterm} {
    global port_net
    set stages {}
    set net [$iterm getNet]
    set first 1
    while {$net ne "NULL" && [$net getId] != [$port_net getId]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return -code error "net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            return -code error "no clock input on $name ([[$inst getMaster] getName])"
        }
        if {[string match core_clk_trunk_buf_* $name]} {
            set part trunk
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set part gate
        } elseif {$first} {
            set part leaf
        } else {
            set part branches
        }
        set input_pin  "$name/[[$input getMTerm] getName]"
        set output_pin "$name/[[$driver getMTerm] getName]"
        set stages [linsert $stages 0 [list $name $part $input_pin $output_pin]]
        set net [$input getNet]
        set first 0
    }
    if {$net eq "NULL"} {
        return -code error "the path ends on an unconnected input"
    }
    return $stages
}

# Parts of one register's path at one corner
# A stage's wire is the wire into its input; the last wire, into the
# register, is the leaf's. The pin's own arrival (the driver that the
# constraints give the port) is counted as trunk wire.
proc split_path {stages end corner} {
    global parts clock
    foreach part $parts {
        dict set split $part [list 0 0.0 0.0]
    }
    set edge r
    set inverted {}
    foreach stage [lreverse $stages] {
        lassign $stage name part input output
        if {[string match sg13g2_inv_* [[[$::block findInst $name] getMaster] getName]]} {
            set edge [expr {$edge eq "r" ? "f" : "r"}]
        }
        lappend inverted $edge
    }
    set inverted [lreverse $inverted]
    set previous [arrival $clock $corner [lindex $inverted 0]]
    set first_wire $previous
    set timed {}
    set index 0
    foreach stage $stages {
        lassign $stage name part input output
        set input_edge [lindex $inverted $index]
        set output_edge [lindex [concat [lrange $inverted 1 end] r] $index]
        set at_input  [arrival $input $corner $input_edge]
        set at_output [arrival $output $corner $output_edge]
        lappend timed [list $name $part $at_input $at_output]
        lassign [dict get $split $part] levels cell wire
        dict set split $part [list [incr levels] [expr {$cell + $at_output - $at_input}] \
            [expr {$wire + $at_input - $previous}]]
        set previous $at_output
        incr index
    }
    set at_end [arrival $end $corner r]
    lassign [dict get $split leaf] levels cell wire
    dict set split leaf [list $levels $cell [expr {$wire + $at_end - $previous}]]
    lassign [dict get $split trunk] levels cell wire
    dict set split trunk [list $levels $cell [expr {$wire + $first_wire}]]
    dict set split total $at_end
    dict set split stages $timed
    return $split
}

# Register groups
# All the clock's flip-flops, whose mean arrival is the clock's insertion
# delay in sign-off's figures; the port registers, which sign-off holds to
# that mean (the pixel stream's and the descriptor's); and the engines of
# each wing, west and east of the trunk's end.
proc port_registers {} {
    set names {}
    set inputs [get_ports -quiet {pix_valid pix_data[*] pix_kind[*] pix_last desc_ready}]
    set outputs [get_ports -quiet {pix_ready desc_valid desc_data[*]}]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        dict set names [get_full_name $cell] 1
    }
    return $names
}

set trunk_end [$block findInst [lindex [lsort -dictionary $trunk_cells] end]]
set split_x [lindex [$trunk_end getLocation] 0]
set ports [port_registers]
set groups [dict create all {} ports {} west {} east {}]
# Registers behind a clock inverter (the memory test's falling-edge data
# stage) take the falling edge, and stay out of the rising edge's figures.
set falling 0
foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no instance $inst_name in the layout"
        continue
    }
    if {[catch {arrival $pin_name slow r}] && ![catch {arrival $pin_name slow f}]} {
        incr falling
        continue
    }
    if {![[$inst getMaster] isBlock]} {
        dict lappend groups all [list $inst $pin_name]
    }
    if {[dict exists $ports $inst_name]} {
        dict lappend groups ports [list $inst $pin_name]
    }
    if {[string match u_sad_array.g_engine* $inst_name]} {
        set wing [expr {[lindex [$inst getLocation] 0] < $split_x ? "west" : "east"}]
        dict lappend groups $wing [list $inst $pin_name]
    }
}

puts "registers on the falling edge, left out: $falling"

# Table
# The mean of each part over a group's registers, by corner; the parts'
# sum is the group's mean arrival and is checked against it.
set report_file $flow_dir/insertion.[file rootname [file tail $::env(STAGE_IN)]].rpt
set report [open $report_file w]
puts [format "%-6s %5s  %-6s %-9s %6s %7s %7s %7s" group regs corner part levels cell wire sum]
set seen [dict create]
dict for {group members} $groups {
    if {![llength $members]} {
        fail "group $group: no core_clk registers"
        continue
    }
    set paths {}
    foreach member $members {
        lassign $member inst pin_name
        set clock_pin [$inst findITerm [lindex [split $pin_name /] end]]
        if {[catch {clock_path $clock_pin} stages]} {
            fail "group $group: no clock path to $pin_name: $stages"
            continue
        }
        if {[lsearch -index 1 $stages trunk] < 0} {
            fail "group $group: no trunk on the path to $pin_name"
        }
        lappend paths $pin_name $stages
    }
    if {![llength $paths]} continue
    set count [expr {[llength $paths] / 2}]
    foreach corner $corners {
        foreach part [concat $parts total] {
            dict set sums $part {0 0.0 0.0}
        }
        set latest -1.0
        foreach {pin_name stages} $paths {
            set split [split_path $stages $pin_name $corner]
            foreach part $parts {
                lassign [dict get $sums $part] levels cell wire
                lassign [dict get $split $part] add_levels add_cell add_wire
                dict set sums $part [list [expr {$levels + $add_levels}] \
                    [expr {$cell + $add_cell}] [expr {$wire + $add_wire}]]
                if {$add_levels || $add_wire != 0.0} {
                    dict set seen $part 1
                }
            }
            set total [dict get $split total]
            lassign [dict get $sums total] levels cell sum
            dict set sums total [list 0 0.0 [expr {$sum + $total}]]
            if {$total > $latest} {
                set latest $total
                set latest_pin $pin_name
                set latest_split $split
            }
        }
        set check 0.0
        foreach part $parts {
            lassign [dict get $sums $part] levels cell wire
            set cell [expr {$cell / $count}]
            set wire [expr {$wire / $count}]
            set check [expr {$check + $cell + $wire}]
            puts [format "%-6s %5d  %-6s %-9s %6.2f %7.3f %7.3f %7.3f" $group $count $corner $part \
                [expr {double($levels) / $count}] $cell $wire [expr {$cell + $wire}]]
        }
        set mean [expr {[lindex [dict get $sums total] 2] / $count}]
        puts [format "%-6s %5d  %-6s %-9s %6s %7s %7s %7.3f" $group $count $corner mean "" "" "" $mean]
        if {abs($check - $mean) > 0.001} {
            fail [format "group %s corner %s: parts sum to %.4f, mean arrival %.4f" $group $corner $check $mean]
        }

        # Latest register of the group, stage by stage
        puts $report [format "%s %s: latest %s at %.3f ns" $group $corner $latest_pin $latest]
        foreach stage [dict get $latest_split stages] {
            lassign $stage name part at_input at_output
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            puts $report [format "    %-9s %-48s %-16s (%7.1f %6.1f)  in %7.3f  out %7.3f" $part $name \
                [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                $at_input $at_output]
        }
    }
}
close $report
puts "stages of each group's latest register: $report_file"

foreach part $parts {
    if {![dict exists $seen $part]} {
        fail "part $part: no register of any group passes through it"
    }
}
if {$failed} {
    puts "insertion: FAIL"
    exit 1
}
puts "insertion: pass"
