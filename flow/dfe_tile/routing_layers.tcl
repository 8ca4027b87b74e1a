# global route capacity
# The platform keeps back a quarter of every layer for the detailed router. On this tile the detailed router
# finished with no violation in its first passes, while the global router stayed one track short on some 450
# edges of the horizontal layers, over the LLR registers at the middle of the width and beside the clock pin,
# where rows are 80 to 90% full. Less is kept back there, the horizontal layers least.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TILE_ROUTING_LAYER_ADJUSTMENT)
foreach layer $::env(TILE_HORIZONTAL_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TILE_HORIZONTAL_ADJUSTMENT)
}
