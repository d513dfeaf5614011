# layer adjustments
# The stock adjustment keeps a quarter of every layer back for the detailed router. The top's own cells are few and
# sparse beside the tiles, so the router needs less in reserve, while the buses along the spine need the tracks.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
