# -----------------------------------------------------------------------------
# pin_moved.tcl : one pixel pin taken to the west edge
# -----------------------------------------------------------------------------
place_pin -pin_name {pix_data[0]} -layer Metal3 -location {0 200} -pin_size {0.3 0.3} -force_to_die_boundary
