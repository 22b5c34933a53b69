# =============================================================================
# cts_repair.tcl
# SRAM clocks, constraints and timing repair after the tree
# =============================================================================

set block [ord::get_db_block]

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
    return $lines
}

source [file join [file dirname [info script]] sram_clocks.tcl]

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which the SDC finds
# only once the tree exists.
set ::clock_tree_built 1
source $::env(DTE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set summary [timing_summary tree]

# -----------------------------------------------------------------------------
# Setup and hold repair at both corners
# -----------------------------------------------------------------------------

# The split clock gates leave long enable and test-enable nets, which
# repair_design buffers before the timing passes. scan_en is held constant
# in both modes, so repair sees no slew on its nets, and it is freed for
# this repair alone.
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup

# Clock gates whose enables still miss get a buffer chain ahead of their
# clock pin, leaf nets with a slow clock pin get a second driver, and setup
# is repaired again with the new wires.
set ::clock_prefix cts_clock
source [file join [file dirname [info script]] clock_edits.tcl]
delay_late_gates $::env(DTE_CTS_GATE_MARGIN) $::env(DTE_CTS_GATE_STEP)
split_slow_nets $::env(DTE_CTS_CLOCK_SLEW)
estimate_parasitics -placement
lappend summary {*}[timing_summary "gate delay"]
repair_timing_helper -setup

# Hold is repaired with the kit's delay cells too. The platform bars every
# *xp* cell, and plain buffers alone took over 20,000 cells and stopped at
# the resizer's buffer cap on an earlier tree.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use $::env(DONT_USE_CELLS)

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
lappend summary {*}[timing_summary repaired]
set report [open $::env(REPORTS_DIR)/4_cts_repair.rpt w]
puts $report [join $summary \n]
puts $report "instances $before before repair, [llength [$block getInsts]] after, $hold_buffers hold buffers"
puts $report "$::clock_inserted clock buffers and driver clones"
puts $report [join $::clock_edits \n]
close $report
puts [join $summary \n]
puts "cts_repair: $hold_buffers hold buffers, [llength [$block getInsts]] instances"
