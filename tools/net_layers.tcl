# layer range for a group of nets
# the router keeps the named nets on the given layers; OpenROAD itself sets a range only per design
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers [lmap net $nets {$net getName}]
}
