# -----------------------------------------------------------------------------
# mdu.capture.sdc : scan capture mode, both clocks at 25 MHz
# -----------------------------------------------------------------------------

# Clocks
set core_period    40.0
set fabric_period  40.0

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# Test controls
# Capture takes every flip-flop's functional input. test_mode keeps the reset
# synchronizers bypassed, so the reset pins reach the flip-flops directly.
# The clock gates' test enable (SCE) is scan_en alone, so each gate follows
# its functional enable, whose path is timed here at the capture period.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mdu.common.sdc]

# Tester timing
# One timing set of the tester serves shift and capture. It drives every
# input, the resets included, at most 10 ns after the clock edge and strobes
# every output 10 ns before the next one, the budget that the scan ports have
# in shift. No input changes before the edge, so every input keeps a hold
# check from it.
set tester_input  10.0
set tester_output 10.0

# Resets
# With the synchronizers bypassed, each reset pin is a tester input of its own
# domain, and its release is timed by recovery and removal at every
# flip-flop.
set_input_delay  {*}$core_side   -max $tester_input [get_ports core_rst_n]
set_input_delay  {*}$core_side   -min 0.0           [get_ports core_rst_n]
set_input_delay  {*}$fabric_side -max $tester_input [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_side -min 0.0           [get_ports fabric_rst_n]

# Pixel stream, core_clk
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_input_delay  {*}$core_side -max $tester_input  $pixel_inputs
set_input_delay  {*}$core_side -min 0.0            $pixel_inputs
set_output_delay {*}$core_side -max $tester_output [get_ports pix_ready]
set_output_delay {*}$core_side -min 0.0            [get_ports pix_ready]

# Descriptor, core_clk
set_input_delay  {*}$core_side -max $tester_input  [get_ports desc_ready]
set_input_delay  {*}$core_side -min 0.0            [get_ports desc_ready]
set_output_delay {*}$core_side -max $tester_output [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_side -min 0.0            [get_ports {desc_valid desc_data[*]}]

# AHB-Lite slave, fabric_clk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_side -max $tester_input  $ahb_inputs
set_input_delay  {*}$fabric_side -min 0.0            $ahb_inputs
set_output_delay {*}$fabric_side -max $tester_output $ahb_outputs
set_output_delay {*}$fabric_side -min 0.0            $ahb_outputs

# Scan inputs and outputs, chain 7 on fabric_clk
# scan_out shows the last flip-flop of each chain, whose captured value the
# tester strobes in the first cycle of the unload.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_side   -max $tester_input  $core_scan_inputs
set_input_delay  {*}$core_side   -min 0.0            $core_scan_inputs
set_input_delay  {*}$fabric_side -max $tester_input  [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_side -min 0.0            [get_ports {scan_in[7]}]
set_output_delay {*}$core_side   -max $tester_output $core_scan_outputs
set_output_delay {*}$core_side   -min 0.0            $core_scan_outputs
set_output_delay {*}$fabric_side -max $tester_output [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -min 0.0            [get_ports {scan_out[7]}]

# Paths between the clocks
# The tester pulses core_clk and fabric_clk in separate capture cycles, never
# in the same one: the two trees are built apart and not balanced against each
# other, which the asynchronous crossings of functional use never need. A path
# between the clocks is therefore launched by its own clock's last edge, at
# least one tester cycle before the other clock captures, which the default
# setup check of one period covers. Its own clock pulses again one cycle after
# the capture at the earliest, so its hold check moves back by one cycle.
set_multicycle_path -hold 1 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_multicycle_path -hold 1 -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
