# -----------------------------------------------------------------------------
# scan_flop_bypassed.tcl : netlist copy with one scan flip-flop bypassed
# -----------------------------------------------------------------------------
if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scan_flop_bypassed.tcl NETLIST_IN NETLIST_OUT \[FIRST_INDEX\]"
    exit 1
}
lassign $argv netlist_in netlist_out first_index
if {$first_index eq ""} {
    set first_index 2000
}

set file [open $netlist_in r]
set text [read $file]
close $file

# Scan flip-flops and the scan data pins that read each net
# A spare flip-flop drives nothing and is in no chain.
set flops {}
set readers {}
set pattern {sg13g2_sdfrbpq_\d\s+(\S+)\s*\(([^;]*)\);}
foreach {range name_range body_range} [regexp -all -indices -inline $pattern $text] {
    set body [string range $text {*}$body_range]
    if {![regexp {\.Q\(([^()]*)\)} $body -> q_net] || ![regexp {\.SCD\(([^()]*)\)} $body -> scd_net]} {
        continue
    }
    set q_net [string trim $q_net]
    set scd_net [string trim $scd_net]
    dict lappend readers $scd_net [llength $flops]
    lappend flops [list [string range $text {*}$name_range] $q_net $scd_net $body_range]
}

# The first flip-flop from FIRST_INDEX on whose output feeds exactly one
# scan data pin, with no buffer between, is taken out of its chain.
for {set index $first_index} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] bypassed q_net scd_net
    if {[dict exists $readers $q_net] && [llength [dict get $readers $q_net]] == 1} {
        break
    }
}
if {$index == [llength $flops]} {
    puts stderr "no scan flip-flop from $first_index on feeds exactly one scan data pin"
    exit 1
}
lassign [lindex $flops [dict get $readers $q_net]] follower - - body_range

# Follower reads the bypassed flip-flop's own scan data
# The space ends an escaped net name.
set body [string range $text {*}$body_range]
regexp -indices {\.SCD\([^()]*\)} $body pin_range
set body [string replace $body {*}$pin_range ".SCD($scd_net )"]
set text [string replace $text {*}$body_range $body]

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "bypassed $bypassed: $follower/SCD now on $scd_net"
