# -----------------------------------------------------------------------------
# bank_read_data_flipped.sed : the read register takes bit 0 of the macro's
# output inverted
# -----------------------------------------------------------------------------
/read_data[[:space:]]*<=[[:space:]]*macro_dout;/ s/macro_dout;/macro_dout ^ 64'd1;/
