# =============================================================================
# rc.tcl
# Parasitic estimates for placement and repair
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, and M5 is far less resistive than
# the platform's blended clock estimate.
set_wire_rc -clock -layer M5

# The supply mesh layers have no resistance in the platform, which stops the
# power grid analysis. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
