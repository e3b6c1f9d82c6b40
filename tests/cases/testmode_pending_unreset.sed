# -----------------------------------------------------------------------------
# testmode_pending_unreset.sed : start_pending held through a fabric reset
# -----------------------------------------------------------------------------
# The held value is taken by case equality, so the unknown start of a
# four-state simulation leaves the first reset as 0, as a two-state start
# does, and pix_ready is not unknown before any START.
/if (!fabric_rst_n)/,/end else begin/ {
  s/start_pending\([[:space:]]*\)<= 1'b0;/start_pending\1<= (start_pending === 1'b1);/
}
