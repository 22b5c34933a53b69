# =============================================================================
# eco.tcl
# Timing and slew repair on the routed database
# =============================================================================

# Run by 'make eco' through ORFS in the ECO variant, with DTE_ECO_SOURCE
# naming the results of the routed base variant. The repaired database,
# globally routed and with its signal wires removed, is saved as this
# variant's 5_1_grt.odb and .sdc, from which the stock detailed route, fill,
# final report and GDS run in processes of their own.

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
set ::nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set ::nets_before [$net getName] [net_pins $net]
    }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

remove_fillers
# A routed base layout comes with its guides file; an ECO layout keeps its
# guides in the database.
if {[file exists $source_dir/route.guide]} {
    log_cmd read_guides $source_dir/route.guide
}
global_route -start_incremental

set ::clock_prefix eco_clock
source [file join [file dirname [info script]] clock_edits.tcl]
source [file join [file dirname [info script]] port_edits.tcl]
source [file join [file dirname [info script]] eco_edits.tcl]
# With DTE_ECO_CLOCK_EDITS = 0 (the last round) the clock stays as routed,
# so every clock net keeps its extracted wires and only the repair's own
# data-path nets are estimated; a slow clock net gets a stronger driver
# alone (resize_slow_clock_drivers). The wire load of an edited clock net
# has no resistance and no edge degradation: on the second round's layout
# it read the edge at a gate copy's clock pin 56.9 ps fast, register clocks
# up to 33.3 ps early and hold at the slow corner 20.4 ps better than the
# extraction (run rc-probe-19).
set trimmed 0
if {$::env(DTE_ECO_CLOCK_EDITS)} {
    delay_late_gates $::env(DTE_ECO_GATE_MARGIN) $::env(DTE_ECO_GATE_STEP)
    # Chains are shortened after they are lengthened, so that a gate with late
    # port registers keeps no more than the limit allows.
    foreach clock [all_clocks] {
        incr trimmed [trim_port_chains [get_full_name $clock] $::env(DTE_ECO_PORT_MARGIN) $::env(DTE_ECO_SETUP_MARGIN)]
    }
    foreach clock [all_clocks] {
        align_port_registers [get_full_name $clock] $::env(DTE_ECO_PORT_MARGIN) $::env(DTE_ECO_GATE_STEP)
    }
    foreach clock [all_clocks] {
        move_late_port_registers [get_full_name $clock] $::env(DTE_ECO_PORT_MARGIN)
    }
    lappend ::clock_edits "far loads: [repeat_far_clock_loads $::env(DTE_ECO_CLOCK_SLEW) $::env(DTE_ECO_REPEAT_LENGTH)] clock buffers"
    split_slow_nets $::env(DTE_ECO_CLOCK_SLEW)
} else {
    lappend ::clock_edits "clock edits off: every clock net keeps its extracted wires"
    lappend ::clock_edits "drivers: [resize_slow_clock_drivers $::env(DTE_ECO_CLOCK_SLEW)] clock drivers made stronger"
}
puts "eco: $::clock_inserted clock buffers inserted, $trimmed chain buffers removed"
puts [join $::clock_edits \n]

# A net that the ECO made or whose pins it changed has no extracted wire,
# and with no estimate it is timed as pins alone (EST-0027): run eco-3's
# repair read its trimmed pool-gate enable at -2.5 ps and the pool-register
# hold met, and the routed layout gave -36.6 ps and -8.9 ps. Each such net
# gets a wire load of its pins' half perimeter at the signal or clock wire
# capacitance of the flow's RC settings, and the repairs run again on it.
# Resized cells keep their extracted nets. The nets of a moved cell keep
# the extracted wire of its old place and get the wire load as well.
proc edited_nets {} {
    set edited {}
    dict for {name inst} $::moved_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set edited [$net getName] $net
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne [net_pins $net]} {
            dict set edited $name $net
        }
    }
    return $edited
}

proc annotate_edited_nets {} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set scene  [lindex [sta::scenes] 0]
    # Farads per metre are femtofarads per micrometre times 1e9.
    set signal [expr {[est::wire_signal_capacitance $scene] * 1e9}]
    set clock  [expr {[est::wire_clk_capacitance $scene] * 1e9}]
    set count 0
    set total 0.0
    dict for {name net} [edited_nets] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} continue
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set per_um [expr {[$net getSigType] eq "CLOCK" ? $clock : $signal}]
        set load   [expr {$length * $per_um}]
        set_load $load [get_nets $name]
        incr count
        set total [expr {$total + $load}]
    }
    puts [format "eco: wire load on %d edited nets, %.1f fF in all" $count $total]
    return $count
}

# The flow's SDC leaves scan_en free, so the slew repair reaches the scan
# enable tree and the test enables of the split clock gates.
proc repair_slew {} {
    repair_design_helper
}

# Setup is repaired with a margin of 25 ps, so that register paths that
# sign-off reads a little slower than the flow are cleared as well. The
# second round, on the annotated nets, also clears the slow edges that the
# first round's clones leave (run eco-3: 4 pins over the limit after
# routing, the worst at a clone's input).
set ::env(SETUP_SLACK_MARGIN) $::env(DTE_ECO_SETUP_MARGIN)
# The last round repairs setup by sizing, threshold voltage swaps and pin
# swaps alone: the moves that add, copy or remove cells plan on the net's
# global route, and an ECO layout's guides can miss pins of a net that an
# earlier round made (RSZ-0074 at net21076, 1 of 3 pins, in the first two
# starts of run eco-19, the second without buffering).
set setup_args [expr {$::env(DTE_ECO_CLOCK_EDITS) ? {} : {-skip_buffering -skip_gate_cloning -skip_buffer_removal}}]
repair_slew
repair_timing_helper -setup {*}$setup_args
lappend summary {*}[timing_summary "setup-1"]
annotate_edited_nets
lappend summary {*}[timing_summary annotated]
# The scan enable nets that the slew repair leaves are split, twice, each
# round on the wire loads of the one before. The last round leaves this
# out with the second repair: its setup repair makes no new slow net, and
# a slew repair after its pin swaps stopped on a swapped net whose guides
# reach 1 of its 4 pins (RSZ-0074 at _033491_, third start of run eco-19).
if {$::env(DTE_ECO_CLOCK_EDITS)} {
    foreach round {1 2} {
        lappend ::clock_edits "scan round $round: [split_slow_signal_nets $::env(DTE_ECO_SIGNAL_SLEW) $::env(DTE_ECO_SIGNAL_SPLIT)] nets"
        annotate_edited_nets
    }
    lappend summary {*}[timing_summary split]
    repair_slew
    repair_timing_helper -setup
    annotate_edited_nets
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

# The repaired timing as the repair read it: extracted wires on every net
# the ECO left alone, a wire load without resistance on the nets it edited,
# so it is still optimistic there. The global route cannot serve as an
# estimate instead,
# since its routes of the untouched nets come from the guides file, which
# gives no parasitics (GRT-0008): the final report's extraction decides.
lappend summary {*}[timing_summary repaired]

# Only new and resized cells move when the placement is legalised.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && ![dict exists $::moved_cells $name]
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

# The nets whose pins changed, moved or were resized lose their wires and
# are routed again. The wires of every other net are kept, and the stock
# detailed route then repairs around them (incremental), or routes the
# changed nets alone around the others held as fixed wiring (held, see
# eco_route.tcl). With DTE_ECO_ROUTE = full every signal wire is removed
# instead and the router starts from the guides alone (runs eco-3 to
# eco-6).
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
puts "eco: [dict size $changed] nets with new, moved or resized pins"

set removed 0
if {$::env(DTE_ECO_ROUTE) in {incremental held}} {
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {$::env(DTE_ECO_ROUTE) eq "full"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
}
puts "eco: wires of $removed signal nets removed ($::env(DTE_ECO_ROUTE) route), guides kept"

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

# Saved as this variant's global route result, from which the stock
# detailed route, fill, final report and GDS run as in the base layout.
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $report [join $summary \n]
puts $report "[dict size $changed] nets with new, moved or resized pins, [llength [$block getInsts]] instances"
puts $report "[expr {$::clock_inserted - $::scan_clones}] clock buffers inserted, $trimmed chain buffers removed, $::scan_clones scan enable and signal buffers cloned, [dict size $::moved_cells] port registers moved"
puts $report [join $::clock_edits \n]
close $report
puts [join $summary \n]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# The wire loads of the edited nets are the repair's estimate. Written into
# the SDC they would stand in for the extracted wires of those nets in
# every later stage (a net's set_load overrides its SPEF), as they did in
# the final report of run final-4, so the source layout's SDC is kept.
set source_sdc [open $source_dir/6_final.sdc]
set constraints [read $source_sdc]
close $source_sdc
set result_sdc [open $::env(RESULTS_DIR)/5_1_grt.sdc w]
puts -nonewline $result_sdc $constraints
close $result_sdc
