# =============================================================================
# global_route.tcl
# Routing layers, clock rule and capacity adjustments
# =============================================================================

# Signals stay on M2 to M7, since M8 and M9 hold the supply mesh.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M4-M7

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# Every clock net gets twice the width and spacing on M4 to M7, so that
# the global router keeps room for them. A double width is no legal width
# in the kit's width tables, and route_rules.tcl narrows the rule to each
# layer's own width, and takes it off the leaf nets, ahead of the detailed
# router (runs route-8 and route-9). The router's clock layer range keeps
# the clock nets on those layers.
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set widths   {}
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_2w2s -width $widths -spacing $spacings
assign_ndr -ndr clock_2w2s -all_clocks

# -----------------------------------------------------------------------------
# Capacity adjustments
# -----------------------------------------------------------------------------

# The router already takes the followpin rails, the straps, the macros and
# the reserved M7 tracks out of each layer's capacity as obstructions. What
# it does not see is pin access: every cell pin is on M1 and is reached by
# a via to M2 and a short M2 segment, and M3 carries the vias up from those
# segments. M2 and M3 are therefore held to about half of their tracks
# (specification, section 9.9), and the upper layers keep nearly all of
# theirs, so that long nets leave the pin layers.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05
