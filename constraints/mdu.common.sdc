# -----------------------------------------------------------------------------
# mdu.common.sdc : drivers, loads, derates, resets and crossings
# -----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_side   [at_mean_arrival core_clk]
set fabric_side [at_mean_arrival fabric_clk]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they carry a bound in place of a port budget and have
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n]   $core_period
set_false_path -hold                -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports fabric_rst_n] $fabric_period
set_false_path -hold                -from [get_ports fabric_rst_n]

# Clock-domain crossings
# Configuration and status cross by a four-phase handshake through two-stage
# synchronizers. The held words must settle within one period of the receiving
# clock, well before the synchronized request enables their capture.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]   $core_period
set_false_path -hold                -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk] $fabric_period
set_false_path -hold                -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
