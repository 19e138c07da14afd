# Routing layers of single nets

# Keep the named nets on the layers from bottom to top. The router gives
# such a net its whole route again where a wire of it lies outside them.
proc limit_net_layers {names bottom top} {
    set nets {}
    foreach name $names {
        set found [get_nets -quiet $name]
        if {![llength $found]} {
            set found [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {![llength $found]} {
            error "limit_net_layers: no net $name"
        }
        lappend nets {*}$found
    }
    set_net_routing -layers $bottom-$top $nets
}
