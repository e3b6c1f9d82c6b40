# -----------------------------------------------------------------------------
# finish.tcl : checks and final views of the spliced layout
# -----------------------------------------------------------------------------

source flow/setup.tcl

set eco_dir $::env(ECO_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]

set handle [open $eco_dir/dont_touch.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "finish: no instance $name to keep"
    }
    $inst setDoNotTouch 1
}
close $handle

set_wire_values
set_layers
set ::clock_tree_built 1
read_constraints
read_shift_mode
read_capture_mode

# Cells against 1.1's final layout
set handle [open $eco_dir/start_cells.txt]
set start_cells [string trim [read $handle]]
close $handle
set cells [llength [$block getInsts]]
if {$cells != $start_cells} {
    error "finish: $cells cells, 1.1 has $start_cells"
}

# Wiring, rules and antennas
source $::env(ECO_WIRING_CHECK)
set antennas [check_antennas -report_file $eco_dir/4_final.antenna.rpt]
puts "finish: $antennas antenna violations"
if {$antennas} {
    error "finish: $antennas antenna violations"
}

write_db  $eco_dir/4_final.odb
write_def $eco_dir/$design.final.def
write_verilog $eco_dir/$design.final.v

# The flag's path at each corner, on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_stage 4_final
foreach {delay scene} {max slow min fast} {
    report_checks -path_delay $delay -scenes $scene -to [get_ports {desc_data[46]}] -fields {slew cap} -digits 3 \
        > $eco_dir/4_final.flag_$delay.rpt
}
foreach {delay scene} {max slow min fast} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -to [get_ports {desc_data[46]}]]
    if {![llength $paths]} {
        error "finish: desc_data\[46\] has no $delay path at $scene"
    }
    puts [format "finish: desc_data\[46\] %s slack %.3f ns at %s" $delay [get_property [lindex $paths 0] slack] $scene]
}
