# -----------------------------------------------------------------------------
# view_pin_renamed.sed : one pin of the fast timing model under another name
# -----------------------------------------------------------------------------
s/pin("desc_valid")/pin("desc_valid_late")/
