# -----------------------------------------------------------------------------
# testmode_pins_ungated.sed : BIST strobes no longer gated by test_mode at once
# -----------------------------------------------------------------------------
/^[[:space:]]*assign[[:space:]]*pins_open[[:space:]]*=/ {
  s/[[:space:]]*&[[:space:]]*[~!][[:space:]]*test_mode\>//
  t
  s/[~!][[:space:]]*test_mode[[:space:]]*&[[:space:]]*//
}
