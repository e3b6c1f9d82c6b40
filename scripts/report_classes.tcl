# -----------------------------------------------------------------------------
# report_classes.tcl : setup slack of every endpoint by path class
# -----------------------------------------------------------------------------
# The worst late path into every timed endpoint at the slow corner (register
# and bank inputs, reset recovery, output ports) is put into one class, by
# the first rule below that matches it:
#
#   class               rule
#   sram_read           starts at one of the six banks (A_DOUT, from A_CLK)
#   memory_test         ends at a bank's BIST port (A_BIST_*), in a bank's
#                       collar, or in u_mbist or the core side of u_mbist_cdc
#   sram_enable         ends at a bank's A_WEN, A_MEN or A_REN
#   sram_address_data   ends at any other bank input (A_ADDR, A_DIN, A_BM)
#   desc_ready          starts at port desc_ready
#   descriptor_output   ends at port desc_valid or desc_data
#   pixel_input         starts at a pix_ port
#   cost_loop           ends in u_cost_select
#   predictor           ends in u_predictor
#   engine              ends in u_sad_array.g_engine
#   broadcast           ends in u_broadcast
#   loader              ends in u_ref_loader
#   configuration_ahb   ends in u_config_cdc or u_ahb_slave, or either end
#                       on fabric_clk
#   other               everything else, split by the endpoint's unit
#
# STUDY_OUT receives classes.txt, endpoints.tsv and worst.CLASS.rpt. The
# parasitics are STUDY_SPEF where it is given, else the flow's extraction.

source flow/setup.tcl

load_clocked_stage $::env(STAGE_IN)

# A test case may spoil the design first, to show that the report fails.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# Parasitics
if {[info exists ::env(STUDY_SPEF)] && $::env(STUDY_SPEF) ne ""} {
    read_spef -corner slow $::env(STUDY_SPEF)
    puts "parasitics: $::env(STUDY_SPEF)"
} else {
    read_routed_parasitics $::env(STUDY_OUT).parasitics
    puts "parasitics: extracted, capacitance scaled by corner"
}
report_parasitic_annotation

set out_dir $::env(STUDY_OUT)
file mkdir $out_dir
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Banks
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend banks [string map {\\ {}} [$inst getName]]
    }
}
set banks [lsort $banks]
puts "banks: [llength $banks] ([join $banks {, }])"
if {[llength $banks] != 6} {
    fail "banks: [llength $banks] macros in the layout, 6 expected"
}

source scripts/path_classes.tcl

# Worst late path of every endpoint
# The window reaches far beyond any period, so met endpoints are kept too.
# An endpoint can end paths of several groups (a crossing bound and its own
# clock), so only its worst path counts.
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 10000000 \
                   -endpoint_path_count 1 -slack_max 1000]
array set worst {}
foreach path_end $path_ends {
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[info exists worst($end)] && [lindex $worst($end) 0] <= $slack} {
        continue
    }
    # The reset ports' bounds start on no clock.
    set start_clock [get_property $path_end startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [get_property $path_end endpoint_clock]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set worst($end) [list $slack [get_full_name [get_property $path_end startpoint]] $start_clock $end_clock]
}
puts "paths: [llength $path_ends], endpoints: [array size worst]"
if {![array size worst]} {
    fail "endpoints: no timed endpoint at the slow corner"
    exit 1
}

# Histogram bins of 0.1 ns from -1.3 to +0.5 ns, below and above
set bin_low  -1.3
set bin_step 0.1
set bin_count 18
proc bin_of {slack} {
    global bin_low bin_step bin_count
    if {$slack < $bin_low} {
        return below
    }
    set index [expr {int(floor(($slack - $bin_low) / $bin_step + 1e-9))}]
    if {$index >= $bin_count} {
        return above
    }
    return $index
}
set bin_names {below}
for {set i 0} {$i < $bin_count} {incr i} {
    lappend bin_names $i
}
lappend bin_names above

foreach class [concat $classes all] {
    set count($class) 0
    set failing($class) 0
    foreach bin $bin_names {
        set histogram($class,$bin) 0
    }
}

# Endpoints by class
set table [open $out_dir/endpoints.tsv w]
puts $table "slack\tclass\tstart\tend"
array set bank_classes {}
array set other_units {}
foreach end [lsort [array names worst]] {
    lassign $worst($end) slack start start_clock end_clock
    set class [classify $start $end $start_clock $end_clock]
    puts $table [format "%.3f\t%s\t%s\t%s" $slack $class $start $end]
    set bin [bin_of $slack]
    foreach group [list $class all] {
        incr count($group)
        incr histogram($group,$bin)
        if {$slack < 0} {
            incr failing($group)
        }
        if {![info exists class_worst($group)] || $slack < [lindex $class_worst($group) 0]} {
            set class_worst($group) [list $slack $start $end]
        }
    }
    if {$class in {sram_read sram_enable sram_address_data}} {
        set bank [expr {$class eq "sram_read" ? [lindex [split_pin $start] 0] : [lindex [split_pin $end] 0]}]
        set bank_classes($bank,$class) 1
    }
    if {$class eq "sram_enable"} {
        set pin [lindex [split_pin $end] 1]
        if {![info exists enable_worst($end)] || $slack < $enable_worst($end)} {
            set enable_worst($end) $slack
        }
        if {![info exists enable_kind($pin)] || $slack < [lindex $enable_kind($pin) 0]} {
            set enable_kind($pin) [list $slack $end]
        }
    }
    if {$class eq "other"} {
        set unit [end_unit $end]
        if {![info exists other_units($unit)]} {
            set other_units($unit) [list 0 0 1000]
        }
        lassign $other_units($unit) total bad low
        incr total
        if {$slack < 0} {
            incr bad
        }
        set other_units($unit) [list $total $bad [expr {min($low, $slack)}]]
    }
}
close $table

# Rules that must match
# Every class but other has endpoints in this design, and each bank must
# give reads, enables and address or data inputs.
foreach class $classes {
    if {$class ne "other" && !$count($class)} {
        fail "class $class: its rule matches no endpoint"
    }
}
foreach bank $banks {
    foreach class {sram_read sram_enable sram_address_data} {
        if {![info exists bank_classes($bank,$class)]} {
            fail "bank $bank: no endpoint of class $class"
        }
    }
}

# Worst path of each class and its split
# Cells are the delays into output pins (clock to output included), wires
# the delays into input pins and output ports.
proc report_number {text pattern} {
    if {[regexp $pattern $text -> value]} {
        return $value
    }
    return 0
}
foreach class $classes {
    if {!$count($class)} {
        continue
    }
    lassign $class_worst($class) slack start end
    set end_object [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set start_object [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
    set report $out_dir/worst.$class.rpt
    report_checks -path_delay max -scenes slow -from $start_object -to $end_object \
        -fields {slew fanout cap} -digits 3 > $report
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {Startpoint: (\S+)} $text -> report_start] || ![regexp {Endpoint: (\S+)} $text -> report_end] \
            || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> report_slack]} {
        fail "class $class: no path in $report"
        continue
    }
    if {abs($report_slack - $slack) > 0.0015} {
        fail "class $class: report slack $report_slack against $slack found"
    }

    set clocks [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    set launch_clock  [expr {[llength $clocks] >= 2 ? [lindex $clocks 1] : 0}]
    set capture_clock [expr {[llength $clocks] >= 4 ? [lindex $clocks 3] : 0}]
    set input_delay   [report_number $text {(-?[0-9.]+)\s+-?[0-9.]+ \S input external delay}]
    set output_delay  [report_number $text {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay}]
    set uncertainty   [report_number $text {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty}]
    set pessimism     [report_number $text {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism}]
    set check         [report_number $text {(-?[0-9.]+)\s+-?[0-9.]+\s+library (?:setup|recovery) time}]

    set path [lindex [find_timing_paths -path_delay max -scenes slow -from $start_object -to $end_object] 0]
    set points [get_property $path points]
    set previous [expr {$launch_clock + $input_delay}]
    set cells 0.0
    set wires 0.0
    set stages 0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
            set cells [expr {$cells + $arrival - $previous}]
            incr stages
        } else {
            set wires [expr {$wires + $arrival - $previous}]
        }
        set previous $arrival
    }
    set split($class) [format "launch clock %.3f, input delay %.3f, cells %.3f in %d stages, wires %.3f, capture clock %.3f, uncertainty %.3f, pessimism %.3f, setup %.3f, output delay %.3f" \
                           $launch_clock $input_delay $cells $stages $wires $capture_clock $uncertainty $pessimism $check $output_delay]
}

# Clock of each bank against its read registers
# The clock plan moves the banks' clock against their registers, so the
# arrival at each bank's clock pin and at the capture of its worst read are
# given beside its enables' slack.
set bank_lines {}
foreach bank $banks {
    with_output_to_variable text [list report_checks -path_delay max -scenes slow \
                                      -from [get_cells $bank] -digits 3]
    set clocks [regexp -all -inline {(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {[llength $clocks] < 4 || ![regexp {\n\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
        fail "bank $bank: no read path to report"
        continue
    }
    set line [format "%-36s clock %.3f  read register clock %.3f  read %.3f" \
                  $bank [lindex $clocks 1] [lindex $clocks 3] $slack]
    foreach pin {A_WEN A_MEN A_REN} {
        if {[info exists enable_worst($bank/$pin)]} {
            append line [format "  %s %.3f" $pin $enable_worst($bank/$pin)]
        } else {
            append line "  $pin -"
        }
    }
    lappend bank_lines $line
}

# Summary
set file [open $out_dir/classes.txt w]
set period [get_property [get_clocks core_clk] period]
set header [format "%-18s %9s %8s %10s  %s" class endpoints failing "worst ns" "worst path"]
puts $file [format "Setup at the slow corner, core_clk period %.3f ns, worst path per endpoint\n" $period]
puts $file $header
foreach class [concat $classes all] {
    if {$count($class)} {
        lassign $class_worst($class) slack start end
        set line [format "%-18s %9d %8d %10.3f  %s -> %s" $class $count($class) $failing($class) $slack $start $end]
    } else {
        set line [format "%-18s %9d %8d %10s  -" $class 0 0 -]
    }
    puts $file $line
    puts "class $line"
}

puts $file "\nOther endpoints by unit\n"
foreach unit [lsort [array names other_units]] {
    lassign $other_units($unit) total bad low
    set line [format "%-18s %9d %8d %10.3f" $unit $total $bad $low]
    puts $file $line
    puts "other $line"
}

puts $file "\nBanks: clock arrival at launch, read register clock at capture, worst read and enable slack (ns)\n"
foreach line $bank_lines {
    puts $file $line
    puts "bank $line"
}
foreach kind [lsort [array names enable_kind]] {
    lassign $enable_kind($kind) slack pin
    set line [format "%-6s worst %8.3f at %s" $kind $slack $pin]
    puts $file $line
    puts "enable $line"
}

puts $file "\nWorst path of each class, split (ns)\n"
foreach class $classes {
    if {[info exists split($class)]} {
        puts $file "$class: $split($class)"
        puts "split $class: $split($class)"
    }
}

puts $file "\nEndpoints by slack, bins of 0.1 ns (lower edge; below -1.3 and from +0.5 up at the ends)\n"
set labels {"< -1.3"}
for {set i 0} {$i < $bin_count} {incr i} {
    lappend labels [format "%+.1f" [expr {$bin_low + $i * $bin_step}]]
}
lappend labels ">= +0.5"
set header [format "%-18s" bin]
foreach label $labels {
    append header [format " %7s" $label]
}
puts $file $header
puts "histogram $header"
foreach class [concat all $classes] {
    set line [format "%-18s" $class]
    foreach bin $bin_names {
        append line [format " %7d" $histogram($class,$bin)]
    }
    puts $file $line
    puts "histogram $line"
}
close $file

if {$failures} {
    puts "FAIL report_classes: $failures problems"
    exit 1
}
puts "report_classes: [array size worst] endpoints, $failing(all) failing, written to $out_dir"
