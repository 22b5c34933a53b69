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

source [file join [file dirname [info script]] timing_summary.tcl]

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

set ::clock_prefix eco_clock
source [file join [file dirname [info script]] clock_edits.tcl]
source [file join [file dirname [info script]] eco_clock_edits.tcl]
delay_late_gates $::env(DTE_ECO_GATE_MARGIN) $::env(DTE_ECO_GATE_STEP)
# Chains are shortened after they are lengthened, so that a gate with late
# port registers keeps no more than the limit allows.
set trimmed 0
foreach clock [all_clocks] {
    incr trimmed [trim_port_chains [get_full_name $clock] $::env(DTE_ECO_PORT_MARGIN)]
}
foreach clock [all_clocks] {
    align_port_registers [get_full_name $clock] $::env(DTE_ECO_PORT_MARGIN) $::env(DTE_ECO_GATE_STEP)
}
split_slow_nets $::env(DTE_ECO_CLOCK_SLEW)
split_slow_gate_nets $::env(DTE_ECO_CLOCK_SLEW)
puts "eco: $::clock_inserted clock buffers inserted, $trimmed chain buffers removed"
puts [join $::clock_edits \n]

# scan_en is held constant in both modes, so repair sees no slew on its
# nets. It is freed for the slew repair alone, to reach the test enables of
# the split clock gates.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Setup is repaired with a margin of 25 ps, so that register paths that
# sign-off reads a little slower than the flow are cleared as well.
set ::env(SETUP_SLACK_MARGIN) $::env(DTE_ECO_SETUP_MARGIN)
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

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
# The router recomputes pin access on the cells next to a new or moved
# cell, and an old wire there can leave a pin with no access point
# (DRT-1231, run eco-1). The wires of every net on the cells within 1 um of
# each new, moved or resized cell in its row are removed as well.
proc row_index {} {
    global block
    set index {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend index [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $index
}
proc nets_near {index inst} {
    global block
    set reach [$block getDbUnitsPerMicron]
    set box   [$inst getBBox]
    set nets  {}
    dict for {y row} $index {
        if {$y >= [$box yMax] || $y < [$box yMin]} {
            continue
        }
        foreach entry $row {
            lassign $entry x0 x1 other
            if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} {
                continue
            }
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}
set index [row_index]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        set changed [dict merge $changed [nets_near $index $inst]]
        incr moved
    }
}
puts "eco: $moved new, moved or resized cells"
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The repaired and globally routed database is kept, to look at or to
# restart the routing from.
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router can still stop on a pin without an access point. The wires of
# every net near that cell are then removed, and the router runs again.
proc destroy_wires_near {index inst} {
    set count 0
    dict for {name net} [nets_near $index $inst] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {![llength $pins] || $attempt >= $::env(DTE_ECO_ROUTE_ATTEMPTS)} {
        error "eco: detailed route stopped ($message) on attempt $attempt"
    }
    foreach {line pin} $pins {
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: no cell $inst_name for the pin without access point"
        }
        puts "eco: attempt $attempt stopped at $pin, [destroy_wires_near $index $inst] wires removed around it"
    }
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
puts $report "$::clock_inserted clock buffers inserted, $trimmed chain buffers removed"
puts $report [join $::clock_edits \n]
close $report
puts [join $summary \n]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
