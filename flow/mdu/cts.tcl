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
# core_clk enters on the west edge at mid height. Two strong buffers carry
# it to the middle of its registers: one at the pin, so that the chip's
# driver pushes no long wire, and one at the trunk's end, about 1,500 um
# east. The wire between them runs on Metal4 and Metal5 at twice the width
# and spacing, which halves its resistance and its neighbours' coupling, so
# one stage covers what five of 350 um did in release 2.1 (0.73 ns there).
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

create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [list [$port_net getName]]

# One driver of the distribution, wired from its input net; returns its
# output net
proc clock_driver {name cell x y input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    regsub {_buf(_|$)} $name {_net\1} net_name
    if {$net_name eq $name} {
        set net_name ${name}_net
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

set net $port_net
foreach step {1 2} share {0.0 1.0} {
    set net [clock_driver core_clk_trunk_buf_$step sg13g2_buf_16 \
        [expr {$start_x + ($centre_x - $start_x) * $share}] [expr {$start_y + ($centre_y - $start_y) * $share}] $net]
    lappend trunk_nets [$net getName]
}
set trunk_net $net
foreach iterm $sinks {
    $iterm disconnect
}
puts "trunk: 2 buffers from [expr {$start_x / $dbu}] [expr {$start_y / $dbu}] to [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]"

# Clock gates
# The engine gate stands at the trunk's end, between the two wings that its
# registers fill. Every other gate stands at the centre of its registers:
# the placer left some by their enable logic, up to 450 um from the
# registers they clock.
set engine_gate "NULL"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    if {[llength [$gated getITerms]] > 1000} {
        $inst setLocation $centre_x [expr {$centre_y + 4000}]
        set engine_gate $inst
        puts "clock gate [$inst getName] at the trunk's end, [llength [$gated getITerms]] sinks"
        continue
    }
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
    if {$count} {
        $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
}
if {$engine_gate eq "NULL"} {
    error "clock tree: no engine clock gate"
}

# Centre of a list of points {x y ...}
proc group_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Engine wings
# The engine gate's registers fill both wings, about 1,500 um each way. Its
# clock runs out from the gate on wide wires, one a wing, to three branch
# drivers, each at the centre of a third of the wing's engine registers from
# west to east, and the tree builder builds a short tree under each.
set branches 3

proc pin_point {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y $iterm]
}

set gated [[$engine_gate findITerm GCLK] getNet]
set engine_pins {west {} east {}}
foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} continue
    set point [pin_point $iterm]
    $iterm disconnect
    dict lappend engine_pins [expr {[lindex $point 0] < $centre_x ? "west" : "east"}] $point
}
set engine_nets {}
foreach wing {west east} {
    set spine [clock_driver clkbuf_engine_${wing}_spine sg13g2_buf_16 $centre_x [expr {$centre_y + 8000}] $gated]
    lappend trunk_nets [$spine getName]
    set pins [lsort -integer -index 0 [dict get $engine_pins $wing]]
    set count [llength $pins]
    for {set index 0} {$index < $branches} {incr index} {
        set share [lrange $pins [expr {$index * $count / $branches}] [expr {($index + 1) * $count / $branches - 1}]]
        lassign [group_centre $share] x y
        set net [clock_driver clkbuf_engine_${wing}_$index sg13g2_buf_16 $x $y $spine]
        foreach point $share {
            [lindex $point 2] connect $net
        }
        lappend engine_nets [$net getName]
        puts [format "engine branch %s %d: %d registers at %.0f %.0f um" $wing $index [llength $share] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
}
foreach iterm $sinks {
    $iterm connect $trunk_net
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect
detailed_placement

# Gated trees
# A gate's own registers stand together, so its tree is built here: the
# pins are split in halves across their longer side until no group holds
# more than eight (the cells' fan-out limit), and each group gets a leaf
# buffer at its centre, sized to its span as below. A gate drives up to
# four leaves itself; with more, a size-8 buffer beside the gate drives
# them, and with more than 64 pins a level of such buffers between. The
# tree builder puts a buffer behind every gate and often a level more,
# 0.15 ns each at slow, and the wings' small gates set the latest arrival.
proc split_groups {points groups} {
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -real -index $axis $points]
    set first_groups [expr {$groups / 2}]
    set cut [expr {round([llength $points] * double($first_groups) / $groups)}]
    return [concat [split_groups [lrange $points 0 [expr {$cut - 1}]] $first_groups] \
                   [split_groups [lrange $points $cut end] [expr {$groups - $first_groups}]]]
}

proc group_span {points} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

# A group that spans more than leaf_span_most is split in halves again, so
# that no leaf wire reaches around a macro: in L24's first routed tree a
# group of eight with registers in the middle channel and in the north
# channel over a reference bank gave 176.8 ps of slew at typical, against
# sign-off's 150 ps.
set leaf_span_most 200.0
proc split_wide {groups limit} {
    set result {}
    foreach group $groups {
        if {[llength $group] > 1 && [group_span $group] > $limit} {
            set result [concat $result [split_wide [split_groups $group 2] $limit]]
        } else {
            lappend result $group
        }
    }
    return $result
}

set gate_count 0
set gated_cells [dict create]
proc gated_tree {gate} {
    global gate_count gated_cells
    set net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [pin_point $iterm]
        $iterm disconnect
    }
    if {![llength $points]} return
    set leaves [split_wide [split_groups $points [expr {([llength $points] + 7) / 8}]] $::leaf_span_most]
    set label clkbuf_gate${gate_count}
    incr gate_count
    set drivers {}
    foreach group $leaves {
        set cell [expr {[group_span $group] <= 120.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
        lassign [group_centre $group] x y
        set leaf_net [clock_driver ${label}_leaf[llength $drivers] $cell $x $y $net]
        dict incr gated_cells $cell
        foreach point $group {
            [lindex $point 2] connect $leaf_net
        }
        lappend drivers [list $x $y [[[$leaf_net getFirstOutput] getInst] findITerm A]]
    }
    if {[llength $drivers] <= 4} return
    # buffers between the gate and its leaves
    foreach iterm [lmap driver $drivers {lindex $driver 2}] {
        $iterm disconnect
    }
    lassign [$gate getLocation] gate_x gate_y
    set root [clock_driver ${label}_root sg13g2_buf_8 $gate_x [expr {$gate_y + 4000}] $net]
    dict incr gated_cells sg13g2_buf_8
    if {[llength $drivers] <= 8} {
        foreach driver $drivers {
            [lindex $driver 2] connect $root
        }
        return
    }
    set index 0
    foreach group [split_groups $drivers [expr {([llength $drivers] + 7) / 8}]] {
        lassign [group_centre $group] x y
        set middle [clock_driver ${label}_mid$index sg13g2_buf_8 $x $y $root]
        dict incr gated_cells sg13g2_buf_8
        foreach driver $group {
            [lindex $driver 2] connect $middle
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ne $engine_gate} {
        gated_tree $inst
    }
}
puts "gated trees: $gate_count gates, cells $gated_cells"
global_connect
detailed_placement

# Trees
# The engine branches get their trees first, each balanced within itself,
# and are evened out with one another below. The trunk's tree and the
# fabric clock's tree are built second: they find the gated trees and the
# engine wings standing and balance each gate by the time behind it. Skew
# and slew are bounded: unbounded, the builder spent 0.9 ns of skew on data
# paths and left 0.54 ns edges at registers, far over the 150 ps that
# sign-off allows at the typical corner. Sink clusters span up to 120 um,
# so that most leaves drive eight pins.
set tree_options {-sink_clustering_size 8 -sink_clustering_max_diameter 120
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -max_skew 0.15 -max_sink_slew 0.15}
clock_tree_synthesis -clk_nets $engine_nets {*}$tree_options

# Fan-out at the branch drivers
# The builder can hang more than eight buffers on a branch driver (13 on two
# drivers of run 20's first layout), over the cells' fan-out limit. Such
# loads are split by place into groups of at most eight, each behind a
# size-16 buffer at its centre: one level more for the whole branch, which
# the balance below takes in.
foreach name $engine_nets {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_point $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set driver [[$net getFirstOutput] getInst]
    set index 0
    foreach group [split_groups $loads [expr {([llength $loads] + 7) / 8}]] {
        foreach point $group {
            [lindex $point 2] disconnect
        }
        lassign [group_centre $group] x y
        set split [clock_driver [$driver getName]_split$index sg13g2_buf_16 $x $y $net]
        foreach point $group {
            [lindex $point 2] connect $split
        }
        incr index
    }
    puts "engine branch $name: [llength $loads] loads behind $index buffers"
}

# Late arrival of the rising edge at a pin, slow corner
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
            return $late
        }
    }
    error "no rising arrival of core_clk at [get_full_name $pin]"
}

# Balance of the engine branches
# The builder gave branches of the same size two to four levels (0.41 to
# 0.68 ns), so each branch's mean arrival at its registers is measured,
# and a branch that runs ahead of the latest by more than half a buffer's
# delay gets size-8 buffers in front of its driver, one for each 0.14 ns it
# runs ahead. The trunk's end has no tree yet, so only the differences
# count.
set pad_delay 0.14
set branch_of [dict create]
foreach name $engine_nets {
    dict set branch_of $name 1
}
proc branch_means {} {
    global block branch_of
    estimate_parasitics -placement
    set sums [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set name [get_full_name $pin]
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm [lindex [split $name /] end]] getNet]
        while {$net ne "NULL" && ![dict exists $branch_of [$net getName]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set net "NULL"
                break
            }
            set cell [$driver getInst]
            set input [$cell findITerm [expr {[string match sg13g2_slgcp_* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$net eq "NULL"} continue
        lassign [expr {[dict exists $sums [$net getName]] ? [dict get $sums [$net getName]] : {0 0.0}}] count sum
        dict set sums [$net getName] [list [incr count] [expr {$sum + [rise_arrival $pin]}]]
    }
    set means [dict create]
    dict for {name entry} $sums {
        lassign $entry count sum
        dict set means $name [expr {$sum / $count}]
    }
    return $means
}
set means [branch_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set pads 0
dict for {name mean} $means {
    set count [expr {int(($latest - $mean) / $pad_delay + 0.5)}]
    puts [format "engine branch %s: mean %.3f ns, %d buffers in front" $name $mean $count]
    if {!$count} continue
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set input [$driver findITerm A]
    set net [$input getNet]
    $input disconnect
    lassign [$driver getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set net [clock_driver clkbuf_pad_${name}_$index sg13g2_buf_8 $x $y $net]
        incr pads
    }
    $input connect $net
}
global_connect
detailed_placement
set means [branch_means]
puts [format "engine branches: %d buffers in front, means %.3f to %.3f ns" $pads \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]


clock_tree_synthesis -clk_nets [list [$trunk_net getName] [[[$block findBTerm fabric_clk] getNet] getName]] {*}$tree_options

# Leaf drivers sized to their load
# The tree builder drives every sink cluster from its strongest buffer.
# Eight clock pins within 120 um need far less: the sign-off power table of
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
# longer than the routed design: 0.58 to 0.64 ns here gave 0.34 to 0.39 ns
# routed in run 12, and 0.40 to 0.59 ns gave 0.15 to 0.39 ns in the first
# 2.1 layout. With the release 2.2 tree 0.58 to 0.62 ns gave 0.42 to
# 0.49 ns on sign-off's slow parasitics, so the window here is 0.55 to
# 0.75 ns still.
set bank_advance_low  0.55
set bank_advance_high 0.75
set bank_advance_goal 0.65
set bank_buffer_delay 0.10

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
