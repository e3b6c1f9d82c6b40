# -----------------------------------------------------------------------------
# parasitics_spoiled.tcl : sign-off's files of another routing
# -----------------------------------------------------------------------------
# A copy of sign-off's files in which every tenth net carries three times
# its capacitance, as a SPEF of the same netlist routed another way would.
# The correlation then reads the copy.

set spoiled $::env(CORRELATE_OUT)/spoiled
file mkdir $spoiled
foreach {corner name} $corner_files {
    set in  [open $spef_dir/$name]
    set out [open $spoiled/$name w]
    set count 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net cap] && [incr count] % 10 == 0} {
            set line "*D_NET $net [expr {3 * $cap}]"
        }
        puts $out $line
    }
    close $in
    close $out
}
set spef_dir $spoiled
puts "case: every tenth net of $count at three times its capacitance in $spoiled"
