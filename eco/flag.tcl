# -----------------------------------------------------------------------------
# flag.tcl : cost-ceiling flag wired from spare gates
# -----------------------------------------------------------------------------
# No cell is added, moved or resized. The flag is the AND of slot 0's 16
# cost bits, taken from the output register, in four levels of spare
# two-input gates: NAND, NOR, then two levels of multiplexers used as AND
# gates (A0 tied low). A spare buffer drives the port buffer of
# desc_data[46] in place of the constant that 1.1 gives it.

source flow/setup.tcl

set eco_dir $::env(ECO_DIR)
load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set handle [open $eco_dir/start_cells.txt w]
puts $handle [llength [$block getInsts]]
close $handle

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "flag: net [$net getName] has no driver"
}

# Slot 0 cost registers
# Each cost bit is traced from its port back through buffers to the
# flip-flop of the output register.
set bits {}
for {set bit 0} {$bit < 16} {incr bit} {
    set port [$block findBTerm "desc_data\[[expr {48 + $bit}]\]"]
    set driver [driver_of [$port getNet]]
    while {![[[$driver getInst] getMaster] isSequential]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    set register [$driver getInst]
    if {![regexp {^u_decision\.output_descriptor\\?\[(\d+)\\?\]} [$register getName] -> index] ||
        $index != 34 + $bit} {
        error "flag: cost bit $bit comes from [$register getName]"
    }
    lappend bits [list $bit $register [$driver getNet]]
}

# Port of the flag
# 1.1 drives desc_data[46] from a port buffer whose input is a constant net.
set flag_port   [$block findBTerm "desc_data\[46\]"]
set port_buffer [[driver_of [$flag_port getNet]] getInst]
set constant    [[$port_buffer findITerm A] getNet]
set source      [[driver_of $constant] getInst]
while {![string match "sg13g2_tie*" [[$source getMaster] getName]]} {
    set source [[driver_of [[$source findITerm A] getNet]] getInst]
}
puts [format "flag: port buffer %s, constant net %s from %s" [$port_buffer getName] [$constant getName] [$source getName]]

# The two clusters
# The south clusters nearest the registers and the pin, by the sum of the
# distances from a cluster's centre to the registers' centre and the pin.
set sum_x 0
set sum_y 0
foreach entry $bits {
    lassign [centre [lindex $entry 1]] x y
    incr sum_x $x
    incr sum_y $y
}
set registers_centre [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
set pin_box [[lindex [$flag_port getBPins] 0] getBBox]
set pin_centre [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]

set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(south\d+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set ranking {}
foreach cluster [dict keys $members] {
    set sum_x 0
    set sum_y 0
    set count [llength [dict get $members $cluster]]
    foreach inst [dict get $members $cluster] {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set cost [expr {[distance $point $registers_centre] + [distance $point $pin_centre]}]
    lappend ranking [list $cluster $cost $point]
    puts [format "flag: cluster %-7s %7.1f um to the registers, %7.1f um to the pin" $cluster \
        [expr {[distance $point $registers_centre] / double($dbu)}] [expr {[distance $point $pin_centre] / double($dbu)}]]
}
set ranking [lrange [lsort -integer -index 1 $ranking] 0 1]

# Of the two, the one nearer the registers takes the first levels, the
# other the last levels and the buffer to the port
lassign $ranking first second
if {[distance [lindex $first 2] $registers_centre] <= [distance [lindex $second 2] $registers_centre]} {
    set near [lindex $first 0]
    set far  [lindex $second 0]
} else {
    set near [lindex $second 0]
    set far  [lindex $first 0]
}
foreach entry $ranking {
    set cluster_point([lindex $entry 0]) [lindex $entry 2]
}
set far_point  $cluster_point($far)
set near_point $cluster_point($near)
puts "flag: clusters $near (registers side) and $far (pin side)"

proc spare {cluster kind} {
    set inst [[ord::get_db_block] findInst spare_${cluster}_$kind]
    if {$inst eq "NULL"} {
        error "flag: no spare_${cluster}_$kind"
    }
    return $inst
}

# Used inputs and output of each kind of gate
array set gate_pins {
    nand2 {A B Y}
    a21oi {A1 A2 Y}
    a22oi {A1 A2 Y}
    o21ai {A1 B1 Y}
    nor2  {A B Y}
    mux2  {S A1 X}
    buf   {A X}
}

set changed_route {}
set changed_tap   {}
set used          {}

proc make_net {name} {
    global changed_route
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    lappend changed_route $name
    return $net
}

# Moves an input from its tie net to a signal net
# Spares are dont_touch, which also bars new connections: the mark is
# lifted for the edit and set again.
proc wire_input {inst pin net} {
    global changed_route
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match "spare_*_low_*" [$old getName]]} {
        error "flag: [$inst getName]/$pin is not a tied spare input"
    }
    $iterm disconnect
    if {[lsearch -exact $changed_route [$old getName]] < 0} {
        lappend changed_route [$old getName]
    }
    $iterm connect $net
}

proc wire_gate {cluster kind inputs output} {
    global gate_pins used
    set inst [spare $cluster $kind]
    regsub {_\d+$} $kind {} type
    set pins $gate_pins($type)
    foreach pin [lrange $pins 0 end-1] net $inputs {
        wire_input $inst $pin $net
    }
    set out [$inst findITerm [lindex $pins end]]
    if {[$out getNet] ne "NULL"} {
        error "flag: [$inst getName] output is connected"
    }
    $out connect $output
    $inst setDoNotTouch 1
    lappend used [list $cluster [$inst getName] [$output getName]]
}

# First level: eight NAND functions of bit pairs
# The six bits nearest the pin-side cluster go there, the other ten to the
# registers side. Pairs are neighbours along the edge.
set ordered {}
foreach entry $bits {
    lassign $entry bit register net
    set point [centre $register]
    lappend ordered [list $bit $net [expr {[distance $point $far_point] - [distance $point $near_point]}] [lindex $point 0]]
}
set ordered [lsort -integer -index 2 $ordered]
set far_bits  [lsort -integer -index 3 [lrange $ordered 0 5]]
set near_bits [lsort -integer -index 3 [lrange $ordered 6 end]]

set near_level1 {nand2_0 nand2_1 a21oi_0 a22oi_0 o21ai_0}
set far_level1  {nand2_0 nand2_1 a21oi_0}
set pairs {}
foreach {cluster kinds list} [list $near $near_level1 $near_bits $far $far_level1 $far_bits] {
    foreach kind $kinds {a b} $list {
        set index [llength $pairs]
        set net [make_net cost_ceiling_pair_$index]
        foreach entry [list $a $b] {
            lassign $entry bit tap
            if {[lsearch -exact $changed_tap [$tap getName]] < 0} {
                lappend changed_tap [$tap getName]
            }
        }
        wire_gate $cluster $kind [list [lindex $a 1] [lindex $b 1]] $net
        lappend pairs $net
        puts [format "flag: pair %d = NAND of cost bits %d and %d, spare_%s_%s" $index [lindex $a 0] [lindex $b 0] $cluster $kind]
    }
}

# Second level: four NOR gates give the AND of four bits
# Pairs 0 to 4 are on the registers side and 5 to 7 on the pin side.
set quads {}
foreach {cluster kind a b} [list $near nor2_0 0 1  $near nor2_1 2 3  $far nor2_0 5 6  $far nor2_1 7 4] {
    set net [make_net cost_ceiling_quad_[llength $quads]]
    wire_gate $cluster $kind [list [lindex $pairs $a] [lindex $pairs $b]] $net
    lappend quads $net
}

# Third and fourth levels: multiplexers with A0 tied low, as AND gates
set octet_0 [make_net cost_ceiling_octet_0]
wire_gate $near mux2_0 [list [lindex $quads 0] [lindex $quads 1]] $octet_0
set octet_1 [make_net cost_ceiling_octet_1]
wire_gate $far mux2_0 [list [lindex $quads 2] [lindex $quads 3]] $octet_1
set all_bits [make_net cost_ceiling_all]
wire_gate $far mux2_1 [list $octet_0 $octet_1] $all_bits

# Driver of the port buffer
set flag_net [make_net cost_ceiling]
wire_gate $far buf_0 [list $all_bits] $flag_net
set touch [$port_buffer isDoNotTouch]
$port_buffer setDoNotTouch 0
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $flag_net
$port_buffer setDoNotTouch $touch
lappend changed_route [$constant getName]

# Nets whose wiring is laid anew lose it now. The tapped register nets keep
# theirs and get a branch.
foreach name $changed_route {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Records for the next stages
set handle [open $eco_dir/nets_route.txt w]
puts $handle [join $changed_route "\n"]
close $handle
set handle [open $eco_dir/nets_tap.txt w]
puts $handle [join $changed_tap "\n"]
close $handle
set handle [open $eco_dir/spares_used.csv w]
puts $handle "cluster,instance,output"
foreach entry $used {
    puts $handle [join $entry ","]
}
close $handle
set counts {}
foreach cluster [list $near $far] {
    lappend counts "$cluster:[llength [lsearch -all -index 0 $used $cluster]]"
}
set handle [open $eco_dir/spares_used.txt w]
puts $handle [join $counts " "]
close $handle
puts "flag: [llength $used] spares used ([join $counts {, }]), [llength $changed_route] nets laid anew, [llength $changed_tap] register nets tapped"

# The DEF keeps no dont_touch marks: the list goes to the last stage
set handle [open $eco_dir/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $handle [$inst getName]
    }
}
close $handle

write_db  $eco_dir/1_flag.odb
write_def $eco_dir/1_flag.def
