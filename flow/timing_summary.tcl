# =============================================================================
# timing_summary.tcl
# Worst and total slack at each corner, for the stage reports
# =============================================================================

# Sourced by the post-tree hook and the ECO. Returns one line for each
# corner and check, and one with the slew and capacitance violation counts.
proc timing_summary {label} {
    set lines {}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            lappend lines [format "%-10s %-5s %-5s wns %9.1f ps  tns %12.1f ps" $label $scene \
                               [expr {$side eq "max" ? "setup" : "hold"}] \
                               [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
                               [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
        }
    }
    lappend lines [format "%-10s slew violations %d, capacitance violations %d" $label \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $lines
}
