# -----------------------------------------------------------------------------
# view_removal_unchecked.sed : capture constraints that drop a reset's removal
# -----------------------------------------------------------------------------
/^set_input_delay .* -min .*\[get_ports core_rst_n\]/d
