# -----------------------------------------------------------------------------
# clock_layers.tcl : routing layers held for chosen clock nets
# -----------------------------------------------------------------------------
# Sourced by every layout stage. set_net_routing is the layout tool's own
# command; its routers keep the nets to the layers as far as they can.

proc hold_net_layers {layers nets} {
    if {[llength $nets]} {
        set_net_routing -layers $layers $nets
    }
}
