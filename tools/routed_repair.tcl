# -----------------------------------------------------------------------------
# routed_repair.tcl : routed timing repair and wiring check
# -----------------------------------------------------------------------------
# Sourced by the flow's last stage. Both are the layout tool's own commands:
# the repair sizes and buffers on the routed design and routes each round's
# changed nets again on extracted wires; the check traces every net's wiring.

# Repair on sign-off's wire load
# The repair extracts through extract_parasitics -for_timing at its start and
# after every round, which hands one nominal result to every corner. For the
# repair's length that command is replaced by one that writes the result and
# reads each scene's scaled copy back (flow/parasitics.tcl), so the rounds
# are made and judged at 1.12 of the wire capacitance at slow and 0.88 at
# fast. All nets are priced exactly (-exact), as in the flow's own analysis.
# A round that falls short of the targets still counts when it gains
# (-all_gains); without it the repair of release 2.1 stopped after two rounds
# with endpoints short of sign-off.
proc routed_repair {setup_margin hold_margin} {
    set ::routed_repair_folder $::flow_dir/parasitics/repair
    file mkdir $::routed_repair_folder
    set ::routed_repair_reads 0
    rename ::extract_parasitics ::extract_parasitics_nominal
    proc ::extract_parasitics {args} {
        set args [lsearch -all -inline -not -exact $args -for_timing]
        uplevel 1 [list ::extract_parasitics_nominal {*}$args]
        set nominal $::routed_repair_folder/nominal.spef
        write_spef $nominal
        read_scaled_parasitics $nominal $::routed_repair_folder
        incr ::routed_repair_reads
    }
    set failed [catch {
        repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES) -exact] \
            -setup_margin $setup_margin -hold_margin $hold_margin -all_gains
    } message options]
    rename ::extract_parasitics ""
    rename ::extract_parasitics_nominal ::extract_parasitics
    if {$failed} {
        return -options $options $message
    }

    # A repair that no longer extracts through the command would time
    # nominal wires again.
    if {$::routed_repair_reads == 0} {
        error "routed repair: no scaled parasitics were read back"
    }
    puts "routed repair: scaled parasitics read back after $::routed_repair_reads extractions"
}

proc wiring_faults {} {
    return [check_wiring]
}
