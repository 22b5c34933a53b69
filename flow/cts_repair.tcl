# =============================================================================
# cts_repair.tcl
# SRAM clock pins on the tree, then timing repair
# =============================================================================

global sram_clock_pins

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

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Clock port behind a net, through buffers and inverters. It is empty where
# a clock gate lies on the way, since the macros need a free-running clock.
proc ungated_root {net} {
    while {1} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
}

# Leaf nets of each ungated tree: nets of a clock buffer that reach register
# clock pins directly
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {!$sinks} {
        continue
    }
    set root [ungated_root [[$inst findITerm A] getNet]]
    if {$root ne ""} {
        dict lappend leaves $root [list $inst $net]
    }
}

# Each macro gets a clock buffer of its own at its clock pins, driven from
# the net that feeds the nearest register leaf buffer. Its clock then passes
# as many buffers as the registers' and arrives with them, however far the
# nearest register leaf is.
set buffer_master [[ord::get_db] findMaster $::env(DTE_CTS_SRAM_BUF)]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/4_cts_sram_clocks.rpt w]
set macro_buffers {}
foreach entry $sram_clock_pins {
    lassign $entry iterm clock
    set inst [$iterm getInst]
    set root [get_full_name [get_property [get_clocks $clock] sources]]
    if {![dict exists $leaves $root]} {
        error "cts_repair: no ungated leaf of $clock for [$inst getName]"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    if {![dict exists $macro_buffers $inst]} {
        set best {}
        set best_distance {}
        foreach leaf [dict get $leaves $root] {
            lassign [[lindex $leaf 0] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set leaf_buffer [lindex $best 0]
        set feed [[$leaf_buffer findITerm A] getNet]

        # The buffer stands in the channel just west of the macro's pins.
        set name   "clkbuf_sram_[llength [dict keys $macro_buffers]]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net    [odb::dbNet_create $block "clknet_sram_[llength [dict keys $macro_buffers]]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth] - 2 * $dbu}] \
            [expr {$pin_y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        dict set macro_buffers $inst [list $buffer $net $leaf_buffer $best_distance]
    }
    lassign [dict get $macro_buffers $inst] buffer net leaf_buffer distance
    $iterm connect $net
    puts $report [format "%-20s %-5s %-16s fed beside %-34s %6.1f um away" \
                      [$inst getName] [[$iterm getMTerm] getName] [$buffer getName] \
                      [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
}
close $report
puts "cts_repair: [llength $sram_clock_pins] SRAM clock pins on [dict size $macro_buffers] macro clock buffers"
global_connect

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

set before [llength [$block getInsts]]
repair_timing_helper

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
close $report
puts [join $summary \n]
puts "cts_repair: $hold_buffers hold buffers, [llength [$block getInsts]] instances"
