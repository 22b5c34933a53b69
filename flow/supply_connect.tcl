# =============================================================================
# supply_connect.tcl
# Supply pins of cells added by repair
# =============================================================================

# repair_design adds buffers with unconnected VDD and VSS pins; the grid's
# connection rules are stored in the database, so one global_connect serves.
global_connect
