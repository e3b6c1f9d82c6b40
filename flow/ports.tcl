# -----------------------------------------------------------------------------
# ports.tcl : port registers and their clock arrival
# -----------------------------------------------------------------------------
# Shared by the routed repairs (flow/mdu/eco.tcl) and the clock arrival check
# (scripts/check_clock_skew.tcl), which must find the same registers and read
# the same arrivals.

# Late arrival of the rising edge at a clock pin, in ns; empty for a pin
# that only the clock's falling edge reaches, behind a clock inverter
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $line -> early late]} {
            if {$late eq "---" && [regexp "\\($clock v\\) r \[0-9.]+:\[0-9.]+" $text]} {
                return ""
            }
            return $late
        }
    }
    error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
}

# Mean late rising arrival over a clock's register clock pins, and a list of
# pin and arrival pairs; pins that only the falling edge reaches are left out
proc rise_arrivals {pins corner clock} {
    set sum 0.0
    set arrivals {}
    foreach pin $pins {
        set late [rise_arrival $pin $corner $clock]
        if {$late eq ""} continue
        lappend arrivals $pin $late
        set sum [expr {$sum + $late}]
    }
    if {![llength $arrivals]} {
        error "no register of $clock has a rising arrival at $corner"
    }
    return [list [expr {$sum / ([llength $arrivals] / 2)}] $arrivals]
}

# Registers on port paths, as instance names
proc port_registers {} {
    set names {}
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        lappend inputs $port
    }
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                     [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        # ports among the ends have no cell
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
        dict set names [get_full_name $cell] 1
    }
    return $names
}
