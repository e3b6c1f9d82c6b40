# -----------------------------------------------------------------------------
# reset_untimed.capture.sdc : capture constraints with a reset left untimed
# -----------------------------------------------------------------------------
source constraints/mdu.capture.sdc

# The core reset loses its tester timing, and with it recovery and removal
unset_input_delay -clock core_clk [get_ports core_rst_n]
