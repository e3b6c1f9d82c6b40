# -----------------------------------------------------------------------------
# view_budget_removed.sed : hand-off constraints with one setup budget left out
# -----------------------------------------------------------------------------
/^set_input_delay .* -max .*\[get_ports desc_ready\]/d
