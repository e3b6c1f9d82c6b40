# -----------------------------------------------------------------------------
# check_clock_skew.tcl : clock arrival at the port registers against the mean
# -----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at a clock's registers, so a
# register that starts or ends a port path may stand only so far from that
# mean: 2 % of the period or 300 ps, whichever is more, and 3 % or 500 ps for
# a bank's clock pin. The check reads the late arrival of the rising edge at
# every register clock pin, by corner, on the propagated tree, and prints one
# line for each clock and corner:
#     pass|FAIL clock CLOCK corner C mean M ports N worst W at PIN limit L
# and a last line "clock skew: pass" or "clock skew: FAIL". Any register that
# has no arrival, or a clock with no register, fails.

source flow/setup.tcl

load_stage $::env(STAGE_IN)
set_wire_values
set_layers

# A test case may spoil the design first, to show that the check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source scripts/layout_parasitics.tcl
puts "parasitics: [read_layout_parasitics $::env(FLOW_DIR)/parasitics/check_clock]"

source flow/ports.tcl

set ports [port_registers]
set failed 0
foreach clock {core_clk fabric_clk} {
    set period [get_property [get_clocks $clock] period]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
        puts "FAIL clock $clock: no registers"
        incr failed
        continue
    }
    foreach corner {slow typ fast} {
        lassign [rise_arrivals $pins $corner $clock] mean arrivals
        set count 0
        set worst 0.0
        set worst_pin "-"
        set worst_limit 0.0
        set over 0
        foreach {pin late} $arrivals {
            set cell [get_cells -of_objects $pin]
            if {![dict exists $ports [get_full_name $cell]]} continue
            incr count
            if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
                set limit [expr {max(0.03 * $period, 0.5)}]
            } else {
                set limit [expr {max(0.02 * $period, 0.3)}]
            }
            set off [expr {abs($late - $mean)}]
            if {$off > $limit} {
                incr over
            }
            if {$off - $limit > $worst - $worst_limit || $worst_pin eq "-"} {
                set worst $off
                set worst_pin [get_full_name $pin]
                set worst_limit $limit
            }
        }
        set verdict [expr {$over || !$count ? "FAIL" : "pass"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts [format "%s clock %s corner %s mean %.3f ports %d over %d worst %.3f at %s limit %.3f" \
            $verdict $clock $corner $mean $count $over $worst $worst_pin $worst_limit]
    }
}
puts "clock skew: [expr {$failed ? "FAIL" : "pass"}]"
if {$failed} {
    exit 1
}
