# -----------------------------------------------------------------------------
# mdu.async.sdc : asynchronous resets and crossings of func and shift
# -----------------------------------------------------------------------------

# Resets
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they carry a bound in place of a port budget and have
# no hold check. In shift the tester holds both high.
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
