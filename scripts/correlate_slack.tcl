# -----------------------------------------------------------------------------
# correlate_slack.tcl : flow against sign-off slack, endpoint by endpoint
# -----------------------------------------------------------------------------
# One routed layout is timed twice with the same constraints: on the flow's
# parasitics and on sign-off's SPEF of that layout. Setup is compared at the
# slow corner and hold at the fast one, on the worst endpoints by sign-off's
# slack. The residual of an endpoint is sign-off's slack minus the flow's.
#
# CORRELATE_SPEF_DIR  sign-off's parasitics folder of the same layout
# CORRELATE_OUT       folder of the results
# CORRELATE_FLOW      flow (the flow's parasitics, default) or nominal (one
#                     extraction for every corner, as release 2.0's flow)
# CORRELATE_COUNT     endpoints compared on each side (2000)

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)

set out_dir $::env(CORRELATE_OUT)
file mkdir $out_dir
set method [expr {[info exists ::env(CORRELATE_FLOW)] && $::env(CORRELATE_FLOW) ne "" ? $::env(CORRELATE_FLOW) : "flow"}]
set worst_count [expr {[info exists ::env(CORRELATE_COUNT)] ? $::env(CORRELATE_COUNT) : 2000}]
set corner_files {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef}

proc fail {text} {
    puts "FAIL correlation: $text"
    exit 1
}

# Sign-off's files
set spef_dir $::env(CORRELATE_SPEF_DIR)
foreach {corner name} $corner_files {
    if {![file isfile $spef_dir/$name]} {
        fail "no $corner SPEF $spef_dir/$name"
    }
}

# A test case may spoil the layout first, to show that the check fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Total capacitance of every net of a SPEF file, in pF, with its design name
proc spef_nets {path} {
    set handle [open $path]
    set names {}
    set caps {}
    set design ""
    set unit 1.0
    while {[gets $handle line] >= 0} {
        switch -glob -- $line {
            {\*DESIGN *} {
                regexp {^\*DESIGN\s+"?([^"]*)"?} $line -> design
            }
            {\*C_UNIT *} {
                lassign [regexp -all -inline {\S+} $line] -> factor scale
                set unit [expr {$factor * ($scale eq "FF" ? 1e-3 : 1.0)}]
            }
            {\*[0-9]* *} {
                dict set names {*}[lrange [regexp -all -inline {\S+} $line] 0 1]
            }
            {\*D_NET *} {
                lassign [regexp -all -inline {\S+} $line] -> net cap
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                dict set caps [string map {\\ {}} $net] [expr {$cap * $unit}]
            }
        }
    }
    close $handle
    return [list $design $caps]
}

# Worst slack of every endpoint on one side and scene
proc endpoint_slacks {side scene} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                          -endpoint_path_count 1 -slack_max 1000] {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]} {
            set start_clock [get_property $path_end startpoint_clock]
            set end_clock [get_property $path_end endpoint_clock]
            dict set slacks $end [list $slack [get_full_name [get_property $path_end startpoint]] \
                                      [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
                                      [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
        }
    }
    return $slacks
}

proc unannotated {} {
    with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        fail "no annotation count from the timer"
    }
    return $count
}

# Flow's parasitics
if {$method ni {flow nominal}} {
    fail "CORRELATE_FLOW is $method, not flow or nominal"
}
set extracted [catch {
    if {$method eq "nominal"} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set flow_spef $out_dir/nominal.spef
        write_spef $flow_spef
        read_spef $flow_spef
    } else {
        set flow_spef [read_routed_parasitics $out_dir/flow_parasitics]
    }
} message]
if {$extracted} {
    fail "the flow's extraction of the layout stopped: $message"
}
set flow_unannotated [unannotated]
set flow(max) [endpoint_slacks max slow]
set flow(min) [endpoint_slacks min fast]
puts "flow parasitics ($method): [dict size $flow(max)] setup and [dict size $flow(min)] hold endpoints, $flow_unannotated unannotated drivers"

# Layout and SPEF must match
# Every routed net of the layout is in the file and the file names no other
# net. With the corner's factor taken off, a net's capacitance in the file
# must lie within 25% of the flow's extraction, or within 2 fF, for all but
# 1% of the nets. The flow's file is nominal with either method.
lassign [spef_nets $flow_spef] flow_design flow_caps
set block [ord::get_db_block]
foreach {corner name} $corner_files {
    set path $spef_dir/$name
    lassign [spef_nets $path] design caps
    if {$design ne $::design} {
        fail "$path is of design '$design', not $::design"
    }
    set scale $cap_scale($corner)
    set missing 0
    set unknown 0
    set apart 0
    set compared 0
    dict for {net cap} $flow_caps {
        if {![dict exists $caps $net]} {
            incr missing
            if {$missing <= 5} {
                puts "mismatch: net $net is routed in the layout and not in $name"
            }
            continue
        }
        set theirs [expr {[dict get $caps $net] / $scale}]
        incr compared
        if {abs($theirs - $cap) > max(0.25 * $cap, 0.002)} {
            incr apart
            if {$apart <= 5} {
                puts [format "mismatch: net %s %.4f pF in %s, %.4f pF nominal in the layout" $net $theirs $name $cap]
            }
        }
    }
    dict for {net cap} $caps {
        if {![dict exists $flow_caps $net]} {
            incr unknown
            if {$unknown <= 5} {
                puts "mismatch: net $net of $name is not routed in the layout"
            }
        }
    }
    puts [format "match %s: %d nets in the file, %d in the layout, %d missing, %d unknown, %d of %d apart" \
              $corner [dict size $caps] [dict size $flow_caps] $missing $unknown $apart $compared]
    if {$missing || $unknown || $apart > 0.01 * $compared} {
        fail "layout and $path do not match"
    }
}

# Sign-off's parasitics, corner by corner
foreach {corner name} $corner_files {
    read_spef -corner $corner $spef_dir/$name
}
set signoff_unannotated [unannotated]
if {$signoff_unannotated != $flow_unannotated} {
    fail "$signoff_unannotated unannotated drivers on sign-off's parasitics, $flow_unannotated on the flow's"
}
set signoff(max) [endpoint_slacks max slow]
set signoff(min) [endpoint_slacks min fast]

# Banks, for the path classes
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend banks [string map {\\ {}} [$inst getName]]
    }
}
source scripts/path_classes.tcl

# Share of a sorted list at a fraction, by nearest rank
proc percentile {sorted fraction} {
    set index [expr {max(0, min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1))}]
    lindex $sorted $index
}

# Residuals on the worst endpoints
set summary [open $out_dir/correlation.txt w]
puts $summary "Residual = sign-off slack - flow slack (ns), worst $worst_count endpoints by sign-off slack"
puts $summary "Layout $::env(STAGE_IN), sign-off parasitics $spef_dir, flow parasitics $method\n"
foreach side {max min} scene {slow fast} check {setup hold} {
    set rows {}
    dict for {end entry} $signoff($side) {
        if {![dict exists $flow($side) $end]} {
            fail "$check endpoint $end is timed on sign-off's parasitics only"
        }
        lappend rows [list [lindex $entry 0] [lindex [dict get $flow($side) $end] 0] $end {*}[lrange $entry 1 end]]
    }
    if {[dict size $flow($side)] != [dict size $signoff($side)]} {
        fail "$check: [dict size $flow($side)] endpoints on the flow's parasitics, [dict size $signoff($side)] on sign-off's"
    }
    set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_count - 1}]]

    set table [open $out_dir/$check.$scene.tsv w]
    puts $table "signoff\tflow\tresidual\tclass\tend"
    set residuals {}
    set sum 0.0
    array unset by_class
    foreach row $rows {
        lassign $row theirs ours end start start_clock end_clock
        set residual [expr {$theirs - $ours}]
        set class [classify $start $end $start_clock $end_clock]
        lappend residuals $residual
        lappend by_class($class) $residual
        set sum [expr {$sum + $residual}]
        puts $table [format "%.4f\t%.4f\t%+.4f\t%s\t%s" $theirs $ours $residual $class $end]
    }
    close $table
    set count [llength $residuals]
    set mean [expr {$sum / $count}]
    set square 0.0
    foreach residual $residuals {
        set square [expr {$square + ($residual - $mean) ** 2}]
    }
    set deviation [expr {$count > 1 ? sqrt($square / ($count - 1)) : 0.0}]
    set sorted [lsort -real $residuals]
    set worst_flow [lindex [lsort -real -index 1 $rows] 0 1]
    set worst_signoff [lindex $rows 0 0]
    set line [format "%s %s: %d endpoints, sign-off worst %+.3f, flow worst %+.3f, residual mean %+.4f, sd %.4f, lowest %+.4f, p1 %+.4f, p5 %+.4f, p50 %+.4f, p95 %+.4f, p99 %+.4f, highest %+.4f" \
                  $check $scene $count $worst_signoff $worst_flow $mean $deviation [lindex $sorted 0] \
                  [percentile $sorted 0.01] [percentile $sorted 0.05] [percentile $sorted 0.5] \
                  [percentile $sorted 0.95] [percentile $sorted 0.99] [lindex $sorted end]]
    puts $summary $line
    puts "correlation $line"
    foreach class [lsort [array names by_class]] {
        set values [lsort -real $by_class($class)]
        set class_sum 0.0
        foreach value $values {
            set class_sum [expr {$class_sum + $value}]
        }
        set line [format "  %-18s %5d endpoints, mean %+.4f, lowest %+.4f, highest %+.4f" $class [llength $values] \
                      [expr {$class_sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
        puts $summary $line
        puts "class $check $line"
    }
}
close $summary
puts "correlation: written to $out_dir"
