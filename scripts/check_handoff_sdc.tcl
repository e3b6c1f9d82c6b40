# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl : one mode's hand-off constraints on the netlist
# -----------------------------------------------------------------------------
# Run by check_views.py in the static timing tool, which passes the files and
# the expected clocks, resets and test controls in the environment.

set design $::env(DESIGN_TOP)
set mode   $::env(HANDOFF_MODE)
set sdc    $::env(HANDOFF_SDC)
set failed 0

proc judge {ok text} {
    global failed mode
    if {$ok} {
        puts "pass  $mode constraints: $text"
    } else {
        puts "FAIL  $mode constraints: $text"
        incr failed
    }
}

proc sample {names} {
    if {![llength $names]} {
        return ""
    }
    return " ([lrange [lsort $names] 0 4])"
}

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# =============================================================================
# Commands recorded by port
# =============================================================================
# Each command is wrapped while the file is read, so that what it sets on
# every port is known afterwards. The wrapper's own lines must read as Tcl
# lists, because the tool reads the calling line back for its messages.

# Options and positional words, given the options that take a value
proc split_arguments {arguments valued} {
    set options {}
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                incr index
                dict set options $word [lindex $arguments $index]
            } else {
                dict set options $word 1
            }
        } else {
            lappend words $word
        }
    }
    return [list $options $words]
}

# Names of the ports among objects; anything else is left out
proc port_names {objects} {
    set names {}
    foreach object $objects {
        if {![catch {get_full_name $object} name] && [llength [get_ports -quiet $name]]} {
            lappend names $name
        }
    }
    return $names
}

proc record {command valued arguments} {
    lassign [split_arguments $arguments $valued] options words
    set ports [port_names [lindex $words end]]
    switch $command {
        set_input_delay - set_output_delay {
            set sides {max min}
            if {[dict exists $options -max]} {
                set sides max
            } elseif {[dict exists $options -min]} {
                set sides min
            }
            foreach name $ports {
                foreach side $sides {
                    dict set ::recorded $command $name $side 1
                }
            }
        }
        set_case_analysis {
            foreach name $ports {
                dict set ::recorded $command $name [lindex $words 0]
            }
        }
        set_max_delay - set_false_path {
            if {![dict exists $options -from]} {
                return
            }
            if {$command eq "set_false_path" && [dict exists $options -setup] && ![dict exists $options -hold]} {
                return
            }
            foreach name [port_names [dict get $options -from]] {
                dict set ::recorded $command $name 1
            }
        }
        default {
            foreach name $ports {
                dict set ::recorded $command $name 1
            }
        }
    }
}

set recorded {}
set wrapped {
    set_input_delay   {-clock -reference_pin}
    set_output_delay  {-clock -reference_pin}
    set_case_analysis {}
    set_driving_cell  {-lib_cell -library -pin -from_pin -multiply_port_fanout_number
                       -input_transition_rise -input_transition_fall}
    set_load          {-pin_load -wire_load}
    set_max_delay     {-from -to -through -rise_from -fall_from -rise_to -fall_to -comment}
    set_false_path    {-from -to -through -rise_from -fall_from -rise_to -fall_to -comment}
}
dict for {command valued} $wrapped {
    rename $command original_$command
    proc $command {args} [format {
        record %s {%s} $args
        set call [linsert $args 0 original_%s]
        uplevel 1 $call
    } $command $valued $command]
}

# The file must stand alone
rename source original_source
proc source {args} {
    error "the file sources $args"
}

# =============================================================================
# Reading
# =============================================================================
# A warning while reading is a query that matched nothing or a command that
# did not take.
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} message]
set said [sta::redirect_string_end]
judge [expr {!$stopped}] "read [file tail $sdc][expr {$stopped ? ": [lindex [split $message \n] 0]" : ""}]"
set warnings [lsearch -all -inline -regexp [split $said \n] {Warning|Error}]
judge [expr {![llength $warnings]}] "[llength $warnings] warnings while reading[sample $warnings]"

rename source {}
rename original_source source
dict for {command valued} $wrapped {
    rename $command {}
    rename original_$command $command
}

proc has {command args} {
    dict exists $::recorded $command {*}$args
}

# =============================================================================
# Clocks and test controls
# =============================================================================
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        judge [expr {[get_full_name $source] eq $name}] "clock $name at port [get_full_name $source]"
    }
}
judge [expr {[lsort $clocks] eq [lsort $::env(HANDOFF_CLOCKS)]}] "clocks [lsort $clocks]"

foreach {port value} $::env(HANDOFF_CASES) {
    set found [expr {[has set_case_analysis $port] ? [dict get $recorded set_case_analysis $port] : "none"}]
    judge [expr {$found eq $value}] "$port held at $found, $value in this mode"
}

# =============================================================================
# Ports
# =============================================================================
# Every input is a clock, held by case analysis, a reset bound by a maximum
# delay with no hold check, or has a budget for both setup and hold. Every
# output has both budgets. Every input has a driver and every output a load.
# A reset timed against its clock has both budgets and keeps its removal
# check, so no exception may start from it.
set resets $::env(HANDOFF_RESETS)
set reset_timing $::env(HANDOFF_RESET_TIMING)
judge [expr {$reset_timing in {bounded clocked}}] "resets taken as '$reset_timing', bounded or clocked"
foreach reset $resets {
    if {$reset_timing eq "clocked"} {
        judge [expr {[has set_input_delay $reset max] && [has set_input_delay $reset min] &&
                     ![has set_max_delay $reset] && ![has set_false_path $reset]}] \
            "reset $reset timed against its clock by recovery and removal"
    } else {
        judge [expr {[has set_max_delay $reset] && [has set_false_path $reset]}] \
            "reset $reset bounded by a maximum delay and free of hold"
    }
}
set bounded_resets [expr {$reset_timing eq "clocked" ? {} : $resets}]

set open_inputs {}
set undriven {}
set inputs 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    incr inputs
    if {![has set_driving_cell $name]} {
        lappend undriven $name
    }
    if {$name in $clock_ports || [has set_case_analysis $name] || $name in $bounded_resets} {
        continue
    }
    if {![has set_input_delay $name max] || ![has set_input_delay $name min]} {
        lappend open_inputs $name
    }
}
judge [expr {![llength $open_inputs]}] "$inputs inputs, [llength $open_inputs] without both budgets[sample $open_inputs]"
judge [expr {![llength $undriven]}] "$inputs inputs, [llength $undriven] without a driving cell[sample $undriven]"

set open_outputs {}
set unloaded {}
set outputs 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    incr outputs
    if {![has set_output_delay $name max] || ![has set_output_delay $name min]} {
        lappend open_outputs $name
    }
    if {![has set_load $name]} {
        lappend unloaded $name
    }
}
judge [expr {![llength $open_outputs]}] "$outputs outputs, [llength $open_outputs] without both budgets[sample $open_outputs]"
judge [expr {![llength $unloaded]}] "$outputs outputs, [llength $unloaded] without a load[sample $unloaded]"

# =============================================================================
# Timing setup
# =============================================================================
# Bounded resets carry a maximum delay in place of an input delay, so they
# alone may be listed as inputs without one. The spare flip-flops have their clock
# pins on tie cells, so they alone may be listed as unclocked.
proc spare_clock {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![string match spare_* [get_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}
sta::redirect_string_begin
set stopped [catch {check_setup -verbose} message]
set said [sta::redirect_string_end]
judge [expr {!$stopped}] "check_setup ran[expr {$stopped ? ": [lindex [split $message \n] 0]" : ""}]"
set faults {}
set heading ""
foreach line [split $said \n] {
    if {[string match Warning* $line]} {
        set heading $line
        if {![string match "*input ports missing set_input_delay*" $line] && ![string match "*unclocked register/latch pin*" $line]} {
            lappend faults $line
        }
    } elseif {[string match "*input ports missing set_input_delay*" $heading] && [string trim $line] ni [concat $bounded_resets {""}]} {
        lappend faults "input without delay: [string trim $line]"
    } elseif {[string match "*unclocked register/latch pin*" $heading] && [string trim $line] ne "" && ![spare_clock [string trim $line]]} {
        lappend faults "unclocked register pin: [string trim $line]"
    }
}
judge [expr {![llength $faults]}] "check_setup: [llength $faults] faults[sample $faults]"

puts "constraints $mode: read, $failed failed"
exit [expr {$failed ? 1 : 0}]
