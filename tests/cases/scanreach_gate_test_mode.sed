# -----------------------------------------------------------------------------
# scanreach_gate_test_mode.sed : first clock gate held open by test_mode
# -----------------------------------------------------------------------------
/sg13g2_slgcp_1 /{
  :gate
  /;/!{N;b gate}
  s/\.SCE([^)]*)/.SCE(test_mode)/
  :rest
  n
  b rest
}
