# -----------------------------------------------------------------------------
# testmode_read_beside_write.sed : BIST read enable also high on writes
# -----------------------------------------------------------------------------
/^[[:space:]]*assign[[:space:]]*bist_ren[[:space:]]*=/ {
  s/[[:space:]]*&[[:space:]]*[~!][[:space:]]*write\>//
  t
  s/[~!][[:space:]]*write[[:space:]]*&[[:space:]]*//
}
