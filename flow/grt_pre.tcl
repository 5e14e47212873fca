# Global route settings

source $::env(FLOW_ROOT)/geometry.tcl

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep a share of each layer for the detailed router
# M2 and M3 carry the cells' pin access and the followpin vias, so they keep more in reserve than the upper layers.
# The horizontal M4 and M6 carry the buses through the centre band. On the release layout the detailed router
# filled 11 or 12 of the 12 M4 tracks of a routing cell, and all 9 on M6, at many places in the band without a
# violation, so these two keep one track of a routing cell; a reserve of 15% held the global route to 10 and 7.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.08
set_global_routing_layer_adjustment M7 0.15
