# -----------------------------------------------------------------------------
# clock_image.tcl : picture of the routed clock trees
# -----------------------------------------------------------------------------

foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock nets by part
# Trunk and engine spines and branches in one colour (highlight group 1),
# the trees under them and the gated trees in another (group 2).
set counts {}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name eq "core_clk" || [string match core_clk_trunk_net_* $name] ||
        [regexp {^clkbuf_engine_[a-z]+_(spine|[0-9]+)_net$} $name]} {
        set group 1
    } elseif {[$net getSigType] eq "CLOCK" || [string match clknet_* $name] ||
              [string match clkbuf_* $name] || $name eq "fabric_clk"} {
        set group 2
    } else {
        continue
    }
    select -type Net -name $name -highlight $group
    dict incr counts $group
}
if {![dict exists $counts 1] || ![dict exists $counts 2]} {
    error "clock nets found by part: $counts"
}
puts "clock nets: trunk and engine spines [dict get $counts 1], trees [dict get $counts 2]"

# Display
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Rows/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false

file delete -force $::env(IMAGE_OUT)
set die  [$block getDieArea]
set area [list -10 -10 [expr {[$die xMax] / double($dbu) + 10}] [expr {[$die yMax] / double($dbu) + 10}]]
save_image -area $area -resolution 2.0 $::env(IMAGE_OUT)
if {![file exists $::env(IMAGE_OUT)]} {
    error "no picture written to $::env(IMAGE_OUT)"
}
