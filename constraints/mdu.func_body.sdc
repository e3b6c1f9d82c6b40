# -----------------------------------------------------------------------------
# mdu.func_body.sdc : functional mode, both clocks at speed, for either grade
# -----------------------------------------------------------------------------
# Sourced by mdu.func.sdc (135 MHz) and mdu_162.func.sdc (162 MHz), which set
# core_period and fabric_period first. Everything below is the same at both
# grades: the port budgets model the neighbours' clock-to-output and wire,
# which do not shrink with this block's period.

# Clocks
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# Test controls
# Scan shift and the reset and clock-gate bypasses are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs reach only scan data pins, which scan_en holds off, so
# their value is taken as fixed.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] mdu.common.sdc]
source [file join [file dirname [info script]] mdu.async.sdc]

# Pixel stream, core_clk
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_input_delay  {*}$core_side -max 3.3 $pixel_inputs
set_input_delay  {*}$core_side -min 0.0 $pixel_inputs
set_output_delay {*}$core_side -max 3.3 [get_ports pix_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports pix_ready]

# Descriptor, core_clk
set_input_delay  {*}$core_side -max 3.0 [get_ports desc_ready]
set_input_delay  {*}$core_side -min 0.0 [get_ports desc_ready]
set_output_delay {*}$core_side -max 3.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_side -min 0.0 [get_ports {desc_valid desc_data[*]}]

# AHB-Lite slave, fabric_clk
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fabric_side -max 5.5 $ahb_inputs
set_input_delay  {*}$fabric_side -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_side -max 5.5 $ahb_outputs
set_output_delay {*}$fabric_side -min 0.0 $ahb_outputs

# Scan outputs
# The tester reads scan_out in shift mode only. In functional mode the pins
# carry the last flip-flop of each chain, which nothing outside reads.
set_output_delay {*}$core_side   -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_side   -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric_side -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -min 0.0 [get_ports {scan_out[7]}]
set_false_path -to [get_ports {scan_out[*]}]
