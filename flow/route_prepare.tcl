set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# capacity left to the router on each layer
foreach {layer adjustment} $::env(PDV_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
