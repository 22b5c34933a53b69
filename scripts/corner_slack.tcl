# =============================================================================
# corner_slack.tcl
# Unclamped worst slack of a final layout per corner
# =============================================================================

# Run through ORFS in the layout's variant (make corner-slack), so that the
# flow's own Liberty, SDC and layer RC are loaded as in the final report.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db  $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach scene [sta::scenes] {
    read_spef -corner $scene $results/6_final.spef
}
set_propagated_clock [all_clocks]

foreach scene [sta::scenes] {
    foreach side {max min} {
        puts [format "corner_slack: %-5s %-5s worst slack %9.2f ps" $scene \
                  [expr {$side eq "max" ? "setup" : "hold"}] \
                  [expr {[sta::worst_slack_scene $scene $side] * 1e12}]]
    }
}
