# The global and detailed routers keep these nets to the layer range, pins aside.
proc keep_routing_layers {nets bottom top} {
    set_net_routing -layers $bottom-$top $nets
}
