# -----------------------------------------------------------------------------
# mdu.shift.sdc : hand-off constraints of the block, scan shift mode
# -----------------------------------------------------------------------------
# Port budgets count from the clock edge at the block's registers, so the
# clocks stay ideal here. The block's insertion delay, which its timing
# models carry, is for the chip's clock tree to balance.

# =============================================================================
# Clocks
# =============================================================================
set core_period   40.0
set fabric_period 40.0

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {core_clk fabric_clk}]

# =============================================================================
# Test controls
# =============================================================================
# Shift holds every scan multiplexer on its scan input and bypasses the reset
# synchronizers and clock gates.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# core_clk
# =============================================================================

# Reset
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports core_rst_n]
# Drives the flip-flops' asynchronous resets, so one period bounds it in place of a budget
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Asserted asynchronously, so no hold check applies to it
set_false_path -hold -from [get_ports core_rst_n]

# Scan chains 0 to 6
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  -clock core_clk -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  -clock core_clk -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_load 0.020 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Pixel stream, north edge
# The tester holds the functional inputs still while it shifts.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_case_analysis 0 [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_output_delay -clock core_clk -max 3.3 [get_ports pix_ready]
set_output_delay -clock core_clk -min 0.0 [get_ports pix_ready]
set_load 0.010 [get_ports pix_ready]
# The tester compares only scan_out while it shifts, so pix_ready is not observed
set_false_path -to [get_ports pix_ready]

# Descriptor, south edge
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports desc_ready]
set_case_analysis 0 [get_ports desc_ready]
set_output_delay -clock core_clk -max 3.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_load 0.010 [get_ports {desc_valid desc_data[*]}]
# The tester compares only scan_out while it shifts, so the descriptor is not observed
set_false_path -to [get_ports {desc_valid desc_data[*]}]

# =============================================================================
# fabric_clk
# =============================================================================

# Reset
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports fabric_rst_n]
# Drives the flip-flops' asynchronous resets, so one period bounds it in place of a budget
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
# Asserted asynchronously, so no hold check applies to it
set_false_path -hold -from [get_ports fabric_rst_n]

# Scan chain 7
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[7]}]
set_input_delay  -clock fabric_clk -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  -clock fabric_clk -min 0.0  [get_ports {scan_in[7]}]
set_output_delay -clock fabric_clk -max 10.0 [get_ports {scan_out[7]}]
set_output_delay -clock fabric_clk -min 0.0  [get_ports {scan_out[7]}]
set_load 0.020 [get_ports {scan_out[7]}]

# AHB-Lite slave, west edge
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_case_analysis 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay -clock fabric_clk -max 5.5 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay -clock fabric_clk -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 0.020 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
# The tester compares only scan_out while it shifts, so the AHB outputs are not observed
set_false_path -to [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# =============================================================================
# Crossings between the clocks
# =============================================================================
# No chain changes clock, and the handshake words cross as in functional use.

# Held configuration words settle within one core period, before the synchronized request enables their capture
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] $core_period
# Asynchronous clocks, so no hold relation exists from fabric_clk to core_clk
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Held status words settle within one fabric period, before the synchronized request enables their capture
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] $fabric_period
# Asynchronous clocks, so no hold relation exists from core_clk to fabric_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
