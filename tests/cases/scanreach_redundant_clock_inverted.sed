# -----------------------------------------------------------------------------
# scanreach_redundant_clock_inverted.sed : core clock trunk's first buffer inverted
# -----------------------------------------------------------------------------
0,/ sg13g2_buf_16 core_clk_trunk_buf_1 *(\.X(/ s/ sg13g2_buf_16 core_clk_trunk_buf_1 *(\.X(/ sg13g2_inv_16 core_clk_trunk_buf_1 (.Y(/
