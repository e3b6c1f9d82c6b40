# -----------------------------------------------------------------------------
# pins_swapped.tcl : two descriptor bits trade places
# -----------------------------------------------------------------------------
place_pin -pin_name {desc_data[3]} -layer Metal2 -location {1000.32 0.36} -pin_size {0.20 0.72} -force_to_die_boundary
place_pin -pin_name {desc_data[4]} -layer Metal2 -location {1442.88 0.36} -pin_size {0.20 0.72} -force_to_die_boundary
place_pin -pin_name {desc_data[3]} -layer Metal2 -location {1444.80 0.36} -pin_size {0.20 0.72} -force_to_die_boundary
