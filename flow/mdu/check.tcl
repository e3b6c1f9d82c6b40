# -----------------------------------------------------------------------------
# check.tcl : constraint, macro and supply checks of the placed design
# -----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl

load_stage $::env(STAGE_IN)
set_wire_values

# A test case may spoil the design first, to show that a check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc fail {what} {
    global failed
    puts "check FAIL: $what"
    incr failed
}

# Constraints that match nothing
# Every query of the constraint files must find its objects. The queries
# count what they miss while the files are read.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query matched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [matched_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty [list $::env(STDCELL_SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
read_sdc -mode capture $::env(SDC_CAPTURE)
define_scene capture_slow -mode capture -liberty [list $::env(STDCELL_SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)]
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename matched_$query $query
}
foreach miss $unmatched {
    fail "constraint matches nothing: $miss"
}
puts "check constraints: [llength $unmatched] queries match nothing"

# Unconstrained endpoints, clocks and delays, in every mode
# In func and shift the resets are asynchronous and carry a set_max_delay in
# place of an input delay, so check_setup lists them, and only them, as inputs
# without one. Capture times them against their clock, so there they need one.
# The spare flip-flops have their clock pins tied low, so it lists them, and
# only them, as unclocked.
set asynchronous_inputs {func {core_rst_n fabric_rst_n} shift {core_rst_n fabric_rst_n} capture {}}
proc spare_clock {pin} {
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return 0
    }
    string match sg13g2_tie* [[[[$net getFirstOutput] getInst] getMaster] getName]
}
estimate_parasitics -placement
foreach mode {func shift capture} {
    set_mode $mode
    set exempt [dict get $asynchronous_inputs $mode]
    set report $flow_dir/check_setup.$mode.rpt
    check_setup -verbose > $report
    set stream [open $report]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    set faults {}
    set heading ""
    foreach line $lines {
        if {[string match Warning:* $line]} {
            set heading $line
            if {![string match "*input ports missing set_input_delay*" $line] && ![string match "*unclocked register/latch pin*" $line]} {
                lappend faults $line
            }
        } elseif {[string match "*missing set_input_delay*" $heading] && [string trim $line] ni $exempt} {
            lappend faults "input without delay: [string trim $line]"
        } elseif {[string match "*unclocked register/latch pin*" $heading] && ![spare_clock [string trim $line]]} {
            lappend faults "unclocked register pin: [string trim $line]"
        }
    }
    foreach fault $faults {
        fail "check_setup in $mode mode: $fault (see $report)"
    }
    puts "check setup $mode: [llength $faults] faults"
}
set_mode func

# Macros
# Each is fixed in place, inside the core, on the manufacturing grid, in the
# orientation of its row, and apart from every other.
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
puts "check macros: [expr {[llength $boxes] / 2}] placed"

if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

# Flip-flops outside the chains
# Every flip-flop is a scan flip-flop but the banks' A_BIST_EN registers,
# one a bank, each driving its bank's A_BIST_EN pin.
set plain {}
set bist_enables 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set net [[$inst findITerm A_BIST_EN] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![scan_kept_out [$driver getInst]]} {
            fail "[$inst getName]/A_BIST_EN is not driven by its A_BIST_EN register"
        } else {
            incr bist_enables
        }
        continue
    }
    if {![regexp {^sg13g2_(df|dl[lh])} [$master getName]]} continue
    if {![scan_kept_out $inst]} {
        fail "flip-flop [$inst getName] ([$master getName]) is no scan flip-flop"
    }
    lappend plain [$inst getName]
}
if {[llength $plain] != $bist_enables} {
    fail "[llength $plain] flip-flops outside the chains, $bist_enables banks"
}
puts "check scan: [llength $plain] flip-flops outside the chains, $bist_enables banks driven by one"

# Supplies
# Every supply pin is on its net, and each net's grid is whole.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}
puts "check supplies: $open_pins open supply pins"

if {$failed} {
    puts "check: $failed faults"
    exit 1
}
puts "check: all passed"
