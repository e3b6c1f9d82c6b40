# -----------------------------------------------------------------------------
# path_classes.tcl : path class of an endpoint, by its ends
# -----------------------------------------------------------------------------
# The rules are listed in scripts/report_classes.tcl. The caller lists the
# banks' instance names in the global banks first.

# Classes
set classes {
    sram_read memory_test sram_enable sram_address_data desc_ready descriptor_output
    pixel_input cost_loop predictor engine broadcast loader configuration_ahb
    other
}
set unit_classes {
    u_cost_select cost_loop
    u_predictor   predictor
    u_broadcast   broadcast
    u_ref_loader  loader
    u_config_cdc  configuration_ahb
    u_ahb_slave   configuration_ahb
}

# Instance and pin of a path point; a port has no instance
proc split_pin {name} {
    set cut [string last / $name]
    if {$cut < 0} {
        return [list "" $name]
    }
    return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

proc classify {start end start_clock end_clock} {
    global banks unit_classes
    lassign [split_pin $start] start_inst
    lassign [split_pin $end] end_inst end_pin
    if {$start_inst in $banks} {
        return sram_read
    }
    if {$end_inst in $banks && [string match A_BIST_* $end_pin]} {
        return memory_test
    }
    if {[lindex [split $end_inst .] 0] in {u_mbist u_mbist_cdc} && $end_clock ne "fabric_clk"} {
        return memory_test
    }
    if {[string match *.u_collar.* $end_inst]} {
        return memory_test
    }
    if {$end_inst in $banks} {
        if {[regexp {^A_(WEN|MEN|REN)$} $end_pin]} {
            return sram_enable
        }
        return sram_address_data
    }
    if {$start_inst eq "" && $start eq "desc_ready"} {
        return desc_ready
    }
    if {$end_inst eq "" && [regexp {^desc_(valid|data\[\d+\])$} $end]} {
        return descriptor_output
    }
    if {$start_inst eq "" && [string match pix_* $start]} {
        return pixel_input
    }
    set unit [lindex [split $end_inst .] 0]
    if {[dict exists $unit_classes $unit]} {
        return [dict get $unit_classes $unit]
    }
    if {[string match u_sad_array.g_engine* $end_inst]} {
        return engine
    }
    if {$start_clock eq "fabric_clk" || $end_clock eq "fabric_clk"} {
        return configuration_ahb
    }
    return other
}

# Unit of an endpoint for the split of the other class
proc end_unit {end} {
    lassign [split_pin $end] inst
    if {$inst eq ""} {
        return port
    }
    if {![string match u_* $inst]} {
        return top
    }
    return [lindex [split $inst .] 0]
}
