# -----------------------------------------------------------------------------
# report_port.tcl : setup and hold slack of one port at each corner
# -----------------------------------------------------------------------------
# The port's worst setup and hold path in the functional mode at each
# corner and in capture at the fast one, on the sign-off run's parasitics
# of each corner where PORT_SPEF_DIR names them, else on the flow's own
# extraction. The shift constraints give budgets to the scan ports alone,
# so shift is left out.

source flow/setup.tcl

set port_name $::env(REPORT_PORT)
load_clocked_stage $::env(STAGE_IN)
if {[info exists ::env(PORT_SPEF_DIR)] && $::env(PORT_SPEF_DIR) ne ""} {
    foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
        set path $::env(PORT_SPEF_DIR)/$file.spef
        if {![file exists $path]} {
            puts "FAIL report_port: no $path"
            exit 1
        }
        read_spef -corner $corner $path
    }
    puts "parasitics: $::env(PORT_SPEF_DIR)"
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    puts "parasitics: extracted by the flow"
}

set port [get_ports -quiet $port_name]
if {![llength $port]} {
    puts "FAIL report_port: no port $port_name"
    exit 1
}
set missing 0
foreach {scene delays} {slow {max min} typ {max min} fast {max min} capture_fast min} {
    foreach delay $delays {
        set report $flow_dir/port.$scene.$delay.rpt
        report_checks -path_delay $delay -scenes $scene -to $port -fields {slew cap} -digits 3 > $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        if {![regexp {Startpoint: (\S+)} $text -> start] \
                || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack state]} {
            puts "FAIL report_port: no $delay path to $port_name in scene $scene"
            incr missing
            continue
        }
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        puts [format "port %s %-5s %-13s %7s ns (%s) from %s" $port_name $kind $scene $slack $state $start]
    }
}
if {$missing} {
    exit 1
}
