# -----------------------------------------------------------------------------
# eco_image.tcl : picture of a metal-only change with its nets highlighted
# -----------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Nets of the change, in one highlight group
set count 0
foreach path $::env(IMAGE_NET_LISTS) {
    set handle [open $path]
    foreach name [split [string trim [read $handle]] "\n"] {
        select -type Net -name $name -highlight 0
        incr count
    }
    close $handle
}
puts "image: $count nets highlighted"

# Only the highlighted wires over the cells
foreach group {Signal Power Ground Clock Reset} {
    gui::set_display_controls "Nets/$group" visible false
}

save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
