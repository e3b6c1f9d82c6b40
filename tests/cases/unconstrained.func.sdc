# -----------------------------------------------------------------------------
# unconstrained.func.sdc : functional constraints with one output left open
# -----------------------------------------------------------------------------
source constraints/mdu.func.sdc

# The descriptor's valid bit loses its budget
unset_output_delay -clock core_clk [get_ports desc_valid]
