# -----------------------------------------------------------------------------
# cts.tcl : clock trunk from the west pin, balanced trees, repair
# -----------------------------------------------------------------------------

source flow/setup.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Bank clocks off the tree
# The tree builder would give the banks a tree of their own, clocked apart
# from their read registers. Their clock pins join the register tree after.
set bank_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend bank_clocks $inst [$pin getNet]
    $pin disconnect
}

# Trunk
# core_clk enters on the west edge. A line of strong buffers carries it to
# the middle of its registers, from where the tree spreads into both wings
# alike. The first buffer stands at the pin: one a fifth of the way in left
# the chip's driver 320 um of wire to push, 0.13 ns of the insertion delay
# at the slow corner.
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {round($sum_x / [llength $sinks])}]
set centre_y [expr {round($sum_y / [llength $sinks])}]
set pin_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set start_x [$pin_box xMax]
set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set trunk_step 350.0
set trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set steps [expr {max(1, int(ceil(hypot($centre_x - $start_x, $centre_y - $start_y) / ($trunk_step * $dbu))))}]
set net $port_net
for {set step 1} {$step <= $steps} {incr step} {
    set buffer [odb::dbInst_create $block $trunk_cell "core_clk_trunk_buf_$step"]
    set share [expr {$steps > 1 ? ($step - 1) / double($steps - 1) : 1.0}]
    $buffer setLocation [expr {round($start_x + ($centre_x - $start_x) * $share)}] \
                        [expr {round($start_y + ($centre_y - $start_y) * $share)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "core_clk_trunk_net_$step"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
}
set trunk_net $net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trunk_net
}
# Large clock gates stand at the trunk's end, so that their trees start
# from the middle of their registers like the trunk's own.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 1000} {
        $inst setLocation $centre_x [expr {$centre_y + 4000}]
        puts "clock gate [$inst getName] moved to the trunk's end, [llength [$gated getITerms]] sinks"
    }
}
# Every other gate stands at the centre of its registers. The placer left
# some gates by their enable logic, up to 450 um from the registers they
# clock, where the gated tree would run the whole way on the clock's wires.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [llength [$gated getITerms]] > 1000} continue
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}
puts "trunk: $steps buffers from [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] to [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]"
global_connect
detailed_placement

# Trees
# Every tree is built from its own root: each clock gate's output, the
# fabric clock pin and the trunk's end. The gated trees are built first, in
# a call of their own, so that the trees of the trunk and of the fabric
# clock, built second, find them standing and balance each gate by the time
# behind it. Built in one call,
# the gated trees were left out of the balance and the engines' registers
# were clocked 1.8 ns after the rest. Leaves keep to the fan-out limit of 8.
# A gate behind another gate needs its own tree standing before the tree of
# the gate in front of it is built, so the gates are taken level by level,
# the deepest first. Today every gate takes a free clock (level 0): the
# engines' sum, chain and candidate gates sit ahead of the engine gate, which
# kept them one gate shallower, and the mean clock arrival at the port
# registers 0.46 ns earlier at the slow corner, than behind it.
proc gate_level {inst} {
    set level 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set front [$driver getInst]
        if {![string match sg13g2_slgcp_* [[$front getMaster] getName]]} break
        incr level
        set net [[$front findITerm CLK] getNet]
    }
    return $level
}
set gated_levels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            dict lappend gated_levels [gate_level $inst] [$gated getName]
        }
    }
}
# Skew and slew are bounded: unbounded, the builder spent 0.9 ns of skew
# on data paths and left 0.54 ns edges at registers, far over the 150 ps
# that sign-off allows at the typical corner. The skew limit holds the
# builder's reserve for routing (about 0.1 ns) and the tree's own.
set tree_options {-sink_clustering_size 8 -sink_clustering_max_diameter 60
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -max_skew 0.15 -max_sink_slew 0.15}
foreach level [lsort -integer -decreasing [dict keys $gated_levels]] {
    puts "clock gates at level $level: [llength [dict get $gated_levels $level]]"
    clock_tree_synthesis -clk_nets [dict get $gated_levels $level] {*}$tree_options
}
clock_tree_synthesis -clk_nets [list [$trunk_net getName] [[[$block findBTerm fabric_clk] getNet] getName]] {*}$tree_options

# Leaf drivers sized to their load
# The tree builder drives every sink cluster from its strongest buffer.
# Eight clock pins within 60 um need far less: the sign-off power table of
# the first 1.1 layout gave 1,501 leaf buffers of size 16, about 9 uW each
# in internal power alone, 14 mW in all. Each leaf that drives only
# register or clock-gate clock pins gets the smallest buffer that keeps its
# edge: size 4 for a cluster of up to 120 um of half-perimeter, size 8
# beyond. All leaves slow alike by some tens of picoseconds, so the balance
# holds; the bank twins below copy the leaves as they then are.
set leaf_cells [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set net [[$inst findITerm X] getNet]
    set clock_pins 0
    set other 0
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_sdf* $master] || [string match sg13g2_slgcp_* $master]} {
            incr clock_pins
            lassign [$iterm getAvgXY] found x y
            $box merge [odb::Rect "" $x $y $x $y]
        } else {
            incr other
        }
    }
    if {$other > 0 || $clock_pins == 0} continue
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set cell [expr {$span <= 120.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    replace_cell $inst $cell
    dict incr leaf_cells $cell
}
puts "leaf drivers resized: $leaf_cells"

# Constraints behind the tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
read_shift_mode
read_capture_mode

# Bank clocks ahead of their read registers
# A bank's read data leaves about 5.3 ns after its clock at the slow
# corner, so the bank takes the clock 0.3 to 0.5 ns before its read
# registers once routed. Its address and data inputs have that time to
# give, and their hold gains it; the enables, launched on the free clock,
# must keep theirs. Each bank's clock pin is driven by a buffer at the pin,
# fed from the tree net above its wrapper's free-clock registers (not the
# memory test collar's, whose leaves stand elsewhere in the channel) whose
# arrival gives the advance; a bank that misses the window is moved one
# level up or down the tree and measured again.
# The window is set on the tree's estimated wires, which read the advance
# about 0.25 ns longer than the routed design: 0.58 to 0.64 ns here gave
# 0.34 to 0.39 ns routed in run 12, and 0.40 to 0.59 ns gave 0.15 to
# 0.39 ns in the first 2.1 layout. So the window here is 0.55 to 0.75 ns.
set bank_advance_low  0.55
set bank_advance_high 0.75
set bank_advance_goal 0.65
set bank_buffer_delay 0.10

proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return $late
        }
    }
    error "no rising arrival of core_clk at [get_full_name $pin]"
}
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[string match sg13g2_slgcp_* [[$cell getMaster] getName]]} { return 1 }
        if {[$cell findITerm A] eq "NULL"} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

# Tree nets from a wrapper's free-clock leaf up to the trunk, leaf first,
# each with the pin that drives it
proc tree_path {leaf} {
    set path {}
    set net $leaf
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![string match clkbuf_* [$cell getName]] && ![string match core_clk_trunk_buf_* [$cell getName]]} break
        lappend path $net $driver
        set net [[$cell findITerm A] getNet]
    }
    return $path
}

estimate_parasitics -placement
set banks {}
set bank_index 0
foreach {inst old} $bank_clocks {
    set prefix [string range [$inst getName] 0 end-[string length u_macro]]
    set leaf "NULL"
    set reads {}
    foreach other [$block getInsts] {
        if {![string match $prefix* [$other getName]] || [$other findITerm CLK] eq "NULL"} continue
        set clock_net [[$other findITerm CLK] getNet]
        if {[string match ${prefix}read_data* [$other getName]]} {
            lappend reads [get_pins -of_objects [get_cells [$other getName]] -filter "direction == input && name == CLK"]
        } elseif {$leaf eq "NULL" && ![behind_gate $clock_net] && ![string match ${prefix}u_collar.* [$other getName]]} {
            set leaf $clock_net
        }
    }
    if {$leaf eq "NULL" || ![llength $reads]} {
        error "[$inst getName]: no free-clock register or no read register in its wrapper"
    }
    set sum 0.0
    foreach pin $reads {
        set sum [expr {$sum + [rise_arrival $pin]}]
    }
    set read_arrival [expr {$sum / [llength $reads]}]

    # level whose estimated arrival at the bank is nearest the goal
    set path [tree_path $leaf]
    set best ""
    set best_error ""
    for {set level 0} {$level < [llength $path] / 2} {incr level} {
        set net [lindex $path [expr {2 * $level}]]
        if {[sink_count $net] >= 8} continue
        set driver [lindex $path [expr {2 * $level + 1}]]
        set pin [get_pins -of_objects [get_cells [[$driver getInst] getName]] -filter "direction == output"]
        set advance [expr {$read_arrival - [rise_arrival $pin] - $bank_buffer_delay}]
        set error [expr {abs($advance - $bank_advance_goal)}]
        if {$best eq "" || $error < $best_error} {
            set best $level
            set best_error $error
        }
    }
    if {$best eq ""} {
        error "[$inst getName]: no tree net with room above its wrapper's registers"
    }
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_bank_$bank_index"]
    set net [odb::dbNet_create $block "clknet_bank_$bank_index"]
    $net setSigType CLOCK
    [$twin findITerm X] connect $net
    set pin [$inst findITerm A_CLK]
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $twin setLocation $x [expr {$y + ([$inst getOrient] eq "MX" ? 4000 : -8000)}]
    $twin setPlacementStatus PLACED
    dict set banks $inst [list $twin $path $best $reads $read_arrival]
    [$twin findITerm A] connect [lindex $path [expr {2 * $best}]]
    incr bank_index
}
global_connect
detailed_placement

# Measured advance, with one step up or down the tree where it misses
proc bank_advance {inst} {
    global banks
    lassign [dict get $banks $inst] twin path level reads
    set sum 0.0
    foreach pin $reads {
        set sum [expr {$sum + [rise_arrival $pin]}]
    }
    set bank_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A_CLK"]
    return [expr {$sum / [llength $reads] - [rise_arrival $bank_pin]}]
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set moved 0
    dict for {inst entry} $banks {
        lassign $entry twin path level reads
        set advance [bank_advance $inst]
        set step 0
        if {$advance < $bank_advance_low && $level + 1 < [llength $path] / 2} {
            set step 1
        } elseif {$advance > $bank_advance_high && $level > 0} {
            set step -1
        }
        if {$step == 0} continue
        set next [expr {$level + $step}]
        if {[sink_count [lindex $path [expr {2 * $next}]]] >= 8} continue
        [$twin findITerm A] disconnect
        [$twin findITerm A] connect [lindex $path [expr {2 * $next}]]
        dict set banks $inst [lreplace $entry 2 2 $next]
        incr moved
    }
    if {!$moved} break
}
estimate_parasitics -placement
dict for {inst entry} $banks {
    lassign $entry twin path level reads
    puts [format "bank clock: %s advance %.3f ns, %d levels above its wrapper's leaf" \
        [$inst getName] [bank_advance $inst] $level]
}

# Repair
# The hold margin covers the banks' inputs, whose hold the slow tree at the
# fast corner makes tight.
estimate_parasitics -placement

repair_design

# Clock-gate test enables
# Test controls are constant in both modes, so the repairs see no edge on
# their nets and leave any driver, however weak, while sign-off holds them
# to the slew limit all the same. Each net into a gate's SCE pin gets a
# strong driver, kept from later resizing.
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SCE] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    if {[regexp {^sg13g2_(inv|buf)_[124]$} [[$cell getMaster] getName] -> kind]} {
        replace_cell $cell sg13g2_${kind}_8
        $cell setDoNotTouch 1
        puts "test enable: [$cell getName] now sg13g2_${kind}_8, into [$inst getName]"
    }
}
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
