# -----------------------------------------------------------------------------
# synth.tcl : synthesis of the block at the slow corner
# -----------------------------------------------------------------------------

set top     $env(DESIGN_TOP)
set out     $env(SYNTH_DIR)
set threads $env(THREADS)

set_thread_count $threads

# Libraries, standard cells first for the units
read_liberty $env(STDCELL_SLOW_LIB)
foreach lib $env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}

# Cells left to the layout
# Scan flip-flops come in by the swap after the floorplan. The bare latching
# clock gate and the bus holder are never inferred.
set_dont_use {sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_decap* sg13g2_fill*}

# Sources
read_rtl -top $top {*}$env(RTL_FILES)

# Registers as written
# Every register of the RTL keeps its own flip-flop, stored in its own
# polarity, so that the sign-off register match and the equivalence check
# pair them by name. A register that resets to 1 still stores its
# complement, as the kit's one flip-flop with a set is a barred scan cell.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FUNC)

synthesize -effort high -stages $out/stages

report_results
report_results           > $out/results.txt
report_cell_usage -flat  > $out/cells.txt
report_estimate          > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $env(SYNTH_NETLIST)
