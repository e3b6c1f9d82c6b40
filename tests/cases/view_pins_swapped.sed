# -----------------------------------------------------------------------------
# view_pins_swapped.sed : two abstract pins trade places against the pin order
# -----------------------------------------------------------------------------
s/^\( *\(PIN\|END\) \)pix_data\[0\]$/\1pix_data_swapped/
s/^\( *\(PIN\|END\) \)pix_data\[1\]$/\1pix_data[0]/
s/^\( *\(PIN\|END\) \)pix_data_swapped$/\1pix_data[1]/
