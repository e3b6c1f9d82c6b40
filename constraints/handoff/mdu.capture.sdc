# -----------------------------------------------------------------------------
# mdu.capture.sdc : hand-off constraints of the block, scan capture mode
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
# Capture takes every flip-flop's functional input. test_mode bypasses the
# reset synchronizers; every clock gate's test enable is scan_en alone, so in
# capture each gate follows its functional enable.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# One timing set of the tester serves shift and capture. It drives every
# input, the resets included, at most 10 ns after the clock edge and no
# earlier than it, and strobes every output 10 ns before the next edge.

# =============================================================================
# core_clk
# =============================================================================

# Reset
# The pin reaches the flip-flops directly, so its release is timed against
# the clock by recovery and removal.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports core_rst_n]
set_input_delay  -clock core_clk -max 10.0 [get_ports core_rst_n]
set_input_delay  -clock core_clk -min 0.0  [get_ports core_rst_n]

# Scan chains 0 to 6
# scan_out shows each chain's last flip-flop, read in the first unload cycle
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  -clock core_clk -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  -clock core_clk -min 0.0  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_load 0.020 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Pixel stream, north edge
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_input_delay  -clock core_clk -max 10.0 [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_input_delay  -clock core_clk -min 0.0  [get_ports {pix_valid pix_data[*] pix_kind[*] pix_last}]
set_output_delay -clock core_clk -max 10.0 [get_ports pix_ready]
set_output_delay -clock core_clk -min 0.0  [get_ports pix_ready]
set_load 0.010 [get_ports pix_ready]

# Descriptor, south edge
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports desc_ready]
set_input_delay  -clock core_clk -max 10.0 [get_ports desc_ready]
set_input_delay  -clock core_clk -min 0.0  [get_ports desc_ready]
set_output_delay -clock core_clk -max 10.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay -clock core_clk -min 0.0  [get_ports {desc_valid desc_data[*]}]
set_load 0.010 [get_ports {desc_valid desc_data[*]}]

# =============================================================================
# fabric_clk
# =============================================================================

# Reset
# The pin reaches the flip-flops directly, so its release is timed against
# the clock by recovery and removal.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports fabric_rst_n]
set_input_delay  -clock fabric_clk -max 10.0 [get_ports fabric_rst_n]
set_input_delay  -clock fabric_clk -min 0.0  [get_ports fabric_rst_n]

# Scan chain 7
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[7]}]
set_input_delay  -clock fabric_clk -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  -clock fabric_clk -min 0.0  [get_ports {scan_in[7]}]
set_output_delay -clock fabric_clk -max 10.0 [get_ports {scan_out[7]}]
set_output_delay -clock fabric_clk -min 0.0  [get_ports {scan_out[7]}]
set_load 0.020 [get_ports {scan_out[7]}]

# AHB-Lite slave, west edge
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  -clock fabric_clk -max 10.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  -clock fabric_clk -min 0.0  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay -clock fabric_clk -max 10.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay -clock fabric_clk -min 0.0  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_load 0.020 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# =============================================================================
# Paths between the clocks
# =============================================================================
# The tester pulses core_clk and fabric_clk in separate capture cycles. A path
# between them starts from its own clock's last edge, at least one cycle
# before the other clock captures, so setup keeps one period.

# Its own clock pulses again one cycle after the capture at the earliest, so hold moves back one cycle
set_multicycle_path -hold 1 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Its own clock pulses again one cycle after the capture at the earliest, so hold moves back one cycle
set_multicycle_path -hold 1 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
