# -----------------------------------------------------------------------------
# eco.tcl : last repairs on the routed design, on extracted wires
# -----------------------------------------------------------------------------
# The routed design is timed on extracted parasitics. Cells are sized and
# buffers added where setup or hold still fails, or a limit is broken; each
# round routes the changed nets again, extracts again and is taken back if
# it makes matters worse.

source flow/setup.tcl
foreach hook $::env(LAYOUT_HOOKS) {
    source $hook
}

load_clocked_stage $::env(STAGE_IN)

read_routed_parasitics $flow_dir/parasitics
puts "before the repairs"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair targets
# The repair extracts again in every round, with one nominal result for all
# corners, so its targets cover the residual between that extraction and
# sign-off's. Over the 2,000 worst endpoints of each check (make correlate,
# CORRELATE_FLOW=nominal), sign-off's setup slack at slow lay at most
# 0.398 ns below the nominal extraction's on run 12's layout and 0.468 ns
# on run 15's first signed-off layout (banks' data inputs on long wires),
# and its hold slack at fast at most 0.029 and 0.039 ns below. Each target
# is the worse of the two plus 0.02 ns for setup and 0.01 ns for hold.
set setup_target [expr {0.468 + 0.020}]
set hold_target  [expr {0.039 + 0.010}]
routed_repair $setup_target $hold_target

# The flow's scaled parasitics read sign-off's setup slack at most 0.006,
# 0.010 and 0.028 ns too well on run 12's layout and two layouts of run 15
# (the last into the polarity mux's held_word[10]), so where they read
# less than 0.033 ns the repair goes on, with its target raised by the
# shortfall.
set setup_floor 0.033
read_routed_parasitics $flow_dir/parasitics
with_output_to_variable text {report_worst_slack -max -digits 4}
if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    error "eco: no worst setup slack"
}
puts "setup on the scaled parasitics: $slack ns after the repair"
if {$slack < $setup_floor} {
    routed_repair [expr {$setup_target + $setup_floor - $slack}] $hold_target
}
global_connect
check_placement -verbose
check_antennas -report_file $flow_dir/7_eco.antenna.rpt
set faults [wiring_faults]
if {$faults} {
    error "eco: $faults wiring faults after the repairs"
}

write_db  $flow_dir/7_eco.odb
write_def $flow_dir/$design.final.def
write_verilog $flow_dir/$design.final.v

read_routed_parasitics $flow_dir/parasitics
puts "after the repairs"
report_stage 7_eco
