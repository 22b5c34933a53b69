# =============================================================================
# global_route.tcl
# Routing layers and capacity adjustments for global routing
# =============================================================================

# Signals stay on M2 to M7, since M8 and M9 hold the supply mesh. The
# reserved M7 tracks are routing obstructions, so the router already counts
# them out of the M7 capacity.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# -----------------------------------------------------------------------------
# Capacity adjustments
# -----------------------------------------------------------------------------

# M2 loses part of its tracks to the followpin rails and to pin access. The
# upper layers keep more capacity, because the only overflow at 0.25 (run
# grt-2) sat at the mouths of the bottom row's macro channels, where the
# read data leaves the macros' west pins, and it grew in the extra
# iterations.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
