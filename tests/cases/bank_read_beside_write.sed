# -----------------------------------------------------------------------------
# bank_read_beside_write.sed : the macro's functional read enable also high on
# writes (the write term of A_REN stuck at 0)
# -----------------------------------------------------------------------------
/\.A_REN[[:space:]]*(/ s/~[[:space:]]*write/~1'b0/
