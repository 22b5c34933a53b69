# =============================================================================
# views.tcl
# Timing model, abstract and parasitics of the final layout
# =============================================================================

# Run once for each corner by 'make views', with DTE_ODB, DTE_SPEF,
# DTE_CORNER (slow or fast), DTE_SDC and DTE_VIEWS set. Only that corner's
# Liberty is loaded, so the model takes no delay from the other corner.

set kit    [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(DTE_CORNER)
set views  $::env(DTE_VIEWS)
set code   [dict get {slow SS fast FF} $corner]

foreach file [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${code}_nldm_2*.lib*] {
    read_liberty $file
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(DTE_ODB)

set ::clock_tree_built 1
read_sdc $::env(DTE_SDC)
read_spef $::env(DTE_SPEF)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name dte_$corner -cell_name dte $views/dte_$corner.lib
file copy -force $::env(DTE_SPEF) $views/dte_$corner.spef

# The abstract keeps the reserved M7 tracks as obstructions for the parent.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/dte.lef
}
puts "views: $corner model written to $views"
