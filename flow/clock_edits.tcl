# =============================================================================
# clock_edits.tcl
# Clock gate delay chains and clock net splits
# =============================================================================

# Sourced after the tree (cts_repair.tcl) and in the ECO (eco.tcl). Times are
# in the libraries' unit (ps) and distances in microns. The caller sets
# ::clock_prefix for the names of new cells and nets.

set ::clock_buffer   [lindex [get_lib_cells $::env(DTE_CLOCK_BUFFER)] 0]
set ::clock_edits    {}
set ::clock_inserted 0

proc pin_location {pin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_insert {loads location} {
    incr ::clock_inserted
    insert_buffer -buffer_cell $::clock_buffer -load_pins $loads -location $location \
        -buffer_name ${::clock_prefix}_buffer_$::clock_inserted -net_name ${::clock_prefix}_net_$::clock_inserted
}

# -----------------------------------------------------------------------------
# Clock gate delay
# -----------------------------------------------------------------------------

# Copies of a gate whose enable comes from a port are clocked up to 170 ps
# ahead of the mean register arrival, from which the port budgets count, so
# their enables miss setup, and so do gates whose enable comes from deep
# logic. A chain of buffers is put in front of each such gate's clock pin,
# enough to give the enable gate_margin of slack at gate_step a buffer. The
# gate's registers move nearer the mean arrival as well, but they launch
# later, so the chain is cut short where their own paths would keep less
# than gate_margin. The chains are sized from the timing in one step, since
# on a routed database a net that is edited loses its extracted wire and
# would read fast.
proc gated_outputs {pin} {
    set outputs {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        return {}
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set cell_outputs [get_pins -of_objects $cell -filter "direction==output"]
        if {[string match {[BI][UN][FV]*} [get_property $cell ref_name]]} {
            lappend outputs {*}[gated_outputs $cell_outputs]
        } else {
            lappend outputs {*}$cell_outputs
        }
    }
    return $outputs
}

proc delay_late_gates {gate_margin gate_step} {
    set gate_chains {}
    foreach enable [get_pins -hierarchical */ENA] {
        set gate [get_cells -of_objects $enable]
        if {![string match ICG* [get_property $gate ref_name]]} {
            continue
        }
        set slack [get_property $enable slack_max]
        if {$slack eq "INF" || $slack >= $gate_margin} {
            continue
        }
        set launch INF
        foreach output [gated_outputs [get_pins -of_objects $gate -filter "direction==output"]] {
            set output_slack [get_property $output slack_max]
            if {$output_slack ne "INF" && ($launch eq "INF" || $output_slack < $launch)} {
                set launch $output_slack
            }
        }
        set count [expr {int(ceil(($gate_margin - $slack) / $gate_step))}]
        if {$launch ne "INF"} {
            set count [expr {min($count, int(floor(($launch - $gate_margin) / $gate_step)))}]
        }
        dict set gate_chains [get_full_name $gate] [list [expr {max($count, 0)}] $slack $launch]
    }
    dict for {gate chain} $gate_chains {
        lassign $chain count slack launch
        set clock_pin [get_pins $gate/CLK]
        for {set index 0} {$index < $count} {incr index} {
            clock_insert $clock_pin [pin_location $clock_pin]
        }
        lappend ::clock_edits [format "gate delay   %-48s %d buffers  enable slack %7.1f ps, launch slack %7.1f ps before" \
                                 $gate $count $slack $launch]
    }
}

# -----------------------------------------------------------------------------
# Clock net splits
# -----------------------------------------------------------------------------

# A leaf net whose registers lie far from its driver gives them a slow clock
# edge. The driving buffer is cloned onto the same input net, and the clone,
# placed at their centre, takes the farther half of the loads, so both
# halves keep their arrival. An SRAM clock pin, moved up the tree onto a
# longer net, gets a clone of its own beside the pin.
proc clone_driver {driver loads location} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set original [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    incr ::clock_inserted
    set clone [odb::dbInst_create $block [$original getMaster] ${::clock_prefix}_clone_$::clock_inserted]
    [$clone findITerm A] connect [[$original findITerm A] getNet]
    set net [odb::dbNet_create $block ${::clock_prefix}_clone_net_$::clock_inserted]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $net
    }
    lassign $location x y
    $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $clone setPlacementStatus PLACED
}

proc split_slow_nets {slew_limit} {
    set slow_nets {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew > $slew_limit} {
            dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set split_plan {}
    foreach net_name [dict keys $slow_nets] {
        set net    [get_nets $net_name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend ::clock_edits [format "not split    %-48s driver is no buffer" $net_name]
            continue
        }
        lassign [pin_location $driver] driver_x driver_y
        set keyed {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set slew [get_property $load slew_max]
            if {[[[[sta::sta_to_db_pin $load] getMTerm] getMaster] isBlock]} {
                if {$slew > $slew_limit} {
                    lappend split_plan [list $driver [list $load] [pin_location $load]]
                    lappend ::clock_edits [format "macro clock  %-48s %6.1f ps, driver cloned beside the pin" \
                                             [get_full_name $load] $slew]
                }
                continue
            }
            lassign [pin_location $load] x y
            lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $slew $x $y]
        }
        set far   [lrange [lsort -real -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
        set worst [tcl::mathfunc::max 0.0 {*}[lmap item $far {lindex $item 2}]]
        if {[llength $far] < 2 || $worst <= $slew_limit} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach item $far {
            set sum_x [expr {$sum_x + [lindex $item 3]}]
            set sum_y [expr {$sum_y + [lindex $item 4]}]
        }
        lappend split_plan [list $driver [lmap item $far {lindex $item 1}] \
                                [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]]
        lappend ::clock_edits [format "net split    %-48s %d of %d loads  worst slew %6.1f ps" \
                                 $net_name [llength $far] [llength $keyed] $worst]
    }
    foreach split $split_plan {
        clone_driver {*}$split
    }
}
