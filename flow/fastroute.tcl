# metal2 and metal4 carry every wire north and south past the macro rows, through the gap column.
# The reserves are the least that left the detailed router clean: with 0.3 on Metal2 and 0.5 on
# Metal3, global routing overflowed by 3 to 4 tracks a gcell at the east tag strip's mouth and along
# the east edge, and the detailed router then routed the same wires without a violation.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
