# -----------------------------------------------------------------------------
# view_plain_flop.sed : a plain flip-flop that drives no bank's A_BIST_EN
# -----------------------------------------------------------------------------
s/^\( *sg13g2_df[a-z0-9_]* \\u_cur_buffer\.u_bank\.u_collar\.\)bist_enable/\1bist_hold/
