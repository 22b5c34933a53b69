# =============================================================================
# config_shrink.mk
# OpenROAD-flow-scripts settings for the shrunk revision dte_shrink
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The base's die less 72 rows (19.44 um) at the north edge. The macros and
# the signal pins are copied from the base's database, named by
# DTE_FROZEN_ODB, and north pins move down by the strip. The power grid,
# taps, reserved M7 tracks and scan chains are built by the base's own
# scripts on this outline.
export DIE_AREA            = 0 0 321.408 210.870
export CORE_AREA           = 1.080 1.080 320.328 209.790
export DTE_STRIP_ROWS      = 72
export DTE_FROZEN_ODB
export FOOTPRINT_TCL       = $(DTE_FLOW)/pins_frozen.tcl
export MACRO_PLACEMENT_TCL = $(DTE_FLOW)/macros_frozen.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The base's placement settings hold. The channel-mouth blockages come with
# the macros from the base's floorplan, and the channels between the top
# macros get soft blockages of their own (macros_frozen.tcl).

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The base's tree settings hold.

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# The base's routing settings hold.
