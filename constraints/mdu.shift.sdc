# -----------------------------------------------------------------------------
# mdu.shift.sdc : scan shift mode, both clocks at 25 MHz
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
# Shift holds every scan multiplexer on its scan input and bypasses the
# reset synchronizers and clock gates.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds the functional inputs still while it shifts.
foreach port {pix_valid pix_data[*] pix_kind[*] pix_last desc_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready} {
    set_case_analysis 0 [get_ports $port]
}

source [file join [file dirname [info script]] mdu.common.sdc]
source [file join [file dirname [info script]] mdu.async.sdc]

# Scan inputs and outputs, one chain per bit, chain 7 on fabric_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_side   -max 10.0 $core_scan_inputs
set_input_delay  {*}$core_side   -min 0.0  $core_scan_inputs
set_input_delay  {*}$fabric_side -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_side -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$core_side   -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_side   -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$fabric_side -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_side -min 0.0  [get_ports {scan_out[7]}]

# Functional outputs
# The tester compares only scan_out while it shifts. The functional outputs
# follow the shifted data and are not observed.
set functional_outputs [get_ports {pix_ready desc_valid desc_data[*] ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$core_side -max 3.0 $functional_outputs
set_output_delay {*}$core_side -min 0.0 $functional_outputs
set_false_path -to $functional_outputs
