# -----------------------------------------------------------------------------
# scan_flop_falling.tcl : netlist copy with a falling-edge flip-flop in mid-chain
# -----------------------------------------------------------------------------
if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scan_flop_falling.tcl NETLIST_IN NETLIST_OUT \[FIRST_INDEX\]"
    exit 1
}
lassign $argv netlist_in netlist_out first_index
if {$first_index eq ""} {
    set first_index 2000
}

set file [open $netlist_in r]
set text [read $file]
close $file

# Scan flip-flops with their outputs and scan data nets
set flops {}
set outputs {}
set pattern {sg13g2_sdfrbpq_\d\s+(\S+)\s*\(([^;]*)\);}
foreach {range name_range body_range} [regexp -all -indices -inline $pattern $text] {
    set body [string range $text {*}$body_range]
    if {![regexp {\.Q\(([^()]*)\)} $body -> q_net] || ![regexp {\.SCD\(([^()]*)\)} $body -> scd_net]} {
        continue
    }
    dict set outputs [string trim $q_net] 1
    lappend flops [list [string range $text {*}$name_range] [string trim $scd_net] $body_range]
}

# The first flip-flop from FIRST_INDEX on whose scan data come straight
# from another flip-flop stands in mid-chain; its clock goes through an
# inverter.
for {set index $first_index} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] name scd_net body_range
    if {[dict exists $outputs $scd_net]} {
        break
    }
}
if {$index == [llength $flops]} {
    puts stderr "no scan flip-flop from $first_index on takes its scan data from another"
    exit 1
}

# The space ends an escaped net name.
set body [string range $text {*}$body_range]
if {![regexp -indices {\.CLK\(([^()]*)\)} $body pin_range clock_range]} {
    puts stderr "$name has no clock pin"
    exit 1
}
set clock_net [string trim [string range $body {*}$clock_range]]
set body [string replace $body {*}$pin_range ".CLK(case_falling_clock)"]
set text [string replace $text {*}$body_range $body]

set end [string last "endmodule" $text]
set inverter "  wire case_falling_clock;\n  sg13g2_inv_1 case_falling_inverter (.A($clock_net ), .Y(case_falling_clock));\n"
set text "[string range $text 0 [expr {$end - 1}]]$inverter[string range $text $end end]"

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "clock of $name inverted, from $clock_net"
