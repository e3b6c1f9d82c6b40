# -----------------------------------------------------------------------------
# unmatched.func.sdc : functional constraints with a port that is not there
# -----------------------------------------------------------------------------
source constraints/mdu.func.sdc

# A budget on a port name that the design lacks
set_output_delay -clock core_clk -max 3.0 [get_ports desc_spare]
