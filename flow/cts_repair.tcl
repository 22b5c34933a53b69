# =============================================================================
# cts_repair.tcl
# SRAM clocks, constraints and timing repair after the tree
# =============================================================================

set block [ord::get_db_block]

source [file join [file dirname [info script]] timing_summary.tcl]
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
# clock pin. Early port registers, and registers that miss setup from a
# port, get buffers ahead of their clock pin, so that the first routed
# layout meets the port skew limit without an ECO (run signoff-w2: 50
# port registers over it, which the ECO's alignment brought to 3 in run
# signoff-w4 at the cost of a second detailed route). Clock nets with a
# slow load pin then get a second driver, in two rounds, since a clone
# adds a load to the net above it. Setup is repaired again with the new
# wires.
set ::clock_prefix cts_clock
source [file join [file dirname [info script]] clock_edits.tcl]
source [file join [file dirname [info script]] port_edits.tcl]
delay_late_gates $::env(DTE_CTS_GATE_MARGIN) $::env(DTE_CTS_GATE_STEP)
estimate_parasitics -placement
foreach clock [all_clocks] {
    lassign [align_port_registers [get_full_name $clock] $::env(DTE_CTS_PORT_MARGIN) $::env(DTE_CTS_GATE_STEP)] \
        mean late moved
    lappend ::clock_edits [format "port summary %-48s mean %7.1f ps, %d late, %d moved" \
                             [get_full_name $clock] $mean $late $moved]
}
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    lappend ::clock_edits "split round $round: [split_slow_nets $::env(DTE_CTS_CLOCK_SLEW)] nets"
}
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
