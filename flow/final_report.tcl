# =============================================================================
# final_report.tcl
# Timing per corner and static IR drop of the final layout
# =============================================================================

set block [ord::get_db_block]
set spef  $::env(RESULTS_DIR)/6_final.spef

# -----------------------------------------------------------------------------
# Timing per corner
# -----------------------------------------------------------------------------

# The stock report reads the SPEF once, for one corner. The kit has one set
# of extraction rules, so the same file is read for each corner.
if {![file exists $spef]} {
    error "final_report: no parasitics in $spef"
}
foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
}

set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach scene [sta::scenes] {
    foreach side {max min} {
        puts $report [format "%-5s %-5s wns %9.1f ps  tns %12.1f ps" $scene \
                          [expr {$side eq "max" ? "setup" : "hold"}] \
                          [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
                          [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_final_corners.rpt]

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------

# Cell power comes from the slow corner's Liberty at the flow's default
# activity, and each macro adds its full-rate power. Every net is fed over
# all its M9 shapes, which are the block's top supply pins.
set macro_power [dict create \
    fakeram7_64x256    [expr {$::env(DTE_RAM_POWER_MW) * 1e-3}] \
    fakeregfile_128x64 [expr {$::env(DTE_REGFILE_POWER_MW) * 1e-3}]]
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
        incr macros
    }
}
if {$macros != 11} {
    error "final_report: $macros macros with a power figure, 11 expected"
}

set supply $::env(WC_VOLTAGE)
set report [open $::env(REPORTS_DIR)/6_ir_drop.rpt w]
puts $report "corner slow, supply $supply V, $macros macros at $::env(DTE_RAM_POWER_MW) mW (64x256) and $::env(DTE_REGFILE_POWER_MW) mW (128x64)"
puts $report "feed points: every M9 shape of the net (source type FULL)"
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    analyze_power_grid -net $net -corner slow -source_type FULL \
        -voltage_file $voltage_file -error_file $::env(REPORTS_DIR)/6_ir_$net.rpt

    # Largest distance from the net's own supply at any node
    set worst 0.0
    set nodes 0
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        set value [lindex [split $line ,] end]
        if {![string is double -strict [string trim $value]]} {
            error "final_report: unread line in $voltage_file: $line"
        }
        set worst [expr {max($worst, abs([string trim $value] - $voltage))}]
        incr nodes
    }
    close $file
    if {!$nodes} {
        error "final_report: no node voltage in $voltage_file"
    }
    puts $report [format "%-4s worst drop %6.2f mV, %5.2f %% of the supply, over %d nodes" \
                      $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $nodes]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_ir_drop.rpt]
