# =============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# =============================================================================

# Run by 'make eco' through ORFS in the ECO variant, with DTE_ECO_SOURCE
# naming the results of the routed base variant. The result is saved as
# this variant's filled database, 6_1_fill.odb and .sdc, for the stock
# final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(DTE_ECO_SOURCE)

proc timing_summary {label} {
    set lines {}
    foreach scene [sta::scenes] {
        foreach side {max min} {
            lappend lines [format "%-8s %-5s %-5s wns %9.1f ps  tns %12.1f ps" $label $scene \
                               [expr {$side eq "max" ? "setup" : "hold"}] \
                               [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
                               [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
        }
    }
    lappend lines [format "%-8s slew violations %d, capacitance violations %d" $label \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $lines
}

# -----------------------------------------------------------------------------
# Routed database with extracted parasitics
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_final.odb
log_cmd read_sdc $source_dir/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
foreach scene [sta::scenes] {
    read_spef -corner $scene $source_dir/6_final.spef
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block   [ord::get_db_block]
set summary [timing_summary routed]

source [file join [file dirname [info script]] m7_tracks.tcl]
puts "eco: [reserve_m7_tracks] reserved M7 tracks obstructed again"
puts [join $summary \n]

# Masters and places of every cell, and the pins of every net, before
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
log_cmd read_guides $source_dir/route.guide
global_route -start_incremental

repair_design_helper
repair_timing_helper

# Only new and resized cells move when the placement is legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, moved or were resized are removed,
# so that the router connects them afresh.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can stop on a pin without an access point (DRT-1231), even on
# a net that was not touched. Every signal wire is then removed and the nets
# are routed again along the kept guides.
if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
lappend summary {*}[timing_summary "eco (global route estimate)"]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $report [join $summary \n]
puts $report "[dict size $changed] nets routed again, [llength [$block getInsts]] instances"
close $report
puts [join $summary \n]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
