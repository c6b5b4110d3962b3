# Before global routing: the level's own layer capacity

# Placement keeps the platform's adjustment, which the floorplan stored.
set_global_routing_layer_adjustment \
  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
