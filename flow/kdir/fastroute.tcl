# ============================================================================
# fastroute.tcl
# Global-route layers and capacities of the top
# ============================================================================

set_global_routing_layer_adjustment M2-M6 0.25

# M7 over the slices carries only straight wires between the strips, with no
# pins below them, so the router may fill it close to its tracks.
set_global_routing_layer_adjustment M7 0.05

set_routing_layers -clock  M4-M7
set_routing_layers -signal M2-M7
