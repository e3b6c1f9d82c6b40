# -----------------------------------------------------------------------------
# testmode_hold_open.sed : mbist_on held without its ~test_mode term
# -----------------------------------------------------------------------------
/^[[:space:]]*mbist_on[[:space:]]*<=/ {
  s/[[:space:]]*&[[:space:]]*[~!][[:space:]]*test_mode\>//
  t
  s/[~!][[:space:]]*test_mode[[:space:]]*&[[:space:]]*//
}
