# =============================================================================
# route_pre.tcl : clock layers for global routing
# =============================================================================

# The router holds this range to clock nets that drive no register, which
# are the trunk and the H-tree. Leaf nets keep the signal range, so that
# they reach the flop pins without a stack from M6. The floorplan step
# stored the platform's range in the database, so it is set again here.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
