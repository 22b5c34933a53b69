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

# A clock net whose loads lie far from its driver gives them a slow edge:
# register clock pins, and the inputs of the tree's own buffers and gates
# (run signoff-w4: 40 tree pins over 60 ps at typical, the worst 119 ps at
# a leaf buffer's input, and 168 ps at the input of a clone that an
# earlier split had hung on a long net). The driver, a buffer or a clock
# gate copy, is cloned onto the same input nets, and the clone, placed at
# the centre of the farther half of the loads, takes them, so both halves
# keep their arrival. An SRAM clock pin, moved up the tree onto a longer
# net, gets a clone of its own beside the pin.
proc clone_driver {driver loads location} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set original [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    incr ::clock_inserted
    set clone [odb::dbInst_create $block [$original getMaster] ${::clock_prefix}_clone_$::clock_inserted]
    set net [odb::dbNet_create $block ${::clock_prefix}_clone_net_$::clock_inserted]
    $net setSigType CLOCK
    foreach iterm [$original getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$clone findITerm [$mterm getName]] connect $net
        } elseif {[$iterm getNet] ne "NULL"} {
            [$clone findITerm [$mterm getName]] connect [$iterm getNet]
        }
    }
    foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $net
    }
    lassign $location x y
    $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $clone setPlacementStatus PLACED
}

# Clock nets with a load pin slower than the limit: every net of the
# clock trees, its loads the register clock pins, tree buffer inputs and
# gate clock pins alike. A net is keyed by its timing name, so that a
# net found both ways is split once: keyed by the database name as well,
# bus-indexed nets were split twice and 18 clones were left without a
# load (the first start of run cts-7).
proc slow_clock_nets {slew_limit} {
    set slow_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        # By exact name: a pattern would read the brackets of bus names.
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "" || $sta_net eq "NULL"} {
            lappend ::clock_edits [format "not found    %-48s" [$net getName]]
            continue
        }
        foreach load [get_pins -quiet -of_objects $sta_net -filter "direction==input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "INF" && $slew ne "" && $slew > $slew_limit} {
                dict set slow_nets [get_full_name $sta_net] $sta_net
                break
            }
        }
    }
    # Nets at register clock pins count whatever their signal type.
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "INF" && $slew ne "" && $slew > $slew_limit} {
            set sta_net [get_nets -of_objects $pin]
            dict set slow_nets [get_full_name $sta_net] $sta_net
        }
    }
    return [dict values $slow_nets]
}

proc split_slow_nets {slew_limit} {
    set split_plan {}
    foreach net [slow_clock_nets $slew_limit] {
        set net_name [get_full_name $net]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1
            || ![string match {BUF*} [get_property [get_cells -of_objects $driver] ref_name]]
            && ![string match {ICG*} [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend ::clock_edits [format "not split    %-48s driver is no buffer or gate" $net_name]
            continue
        }
        lassign [pin_location $driver] driver_x driver_y
        set keyed {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set slew [get_property $load slew_max]
            if {[[[[sta::sta_to_db_pin $load] getMTerm] getMaster] isBlock]} {
                # A macro pin that is already its driver's only load keeps
                # that driver: a clone beside it would be the same.
                if {$slew > $slew_limit && [llength [get_pins -of_objects $net -filter "direction==input"]] > 1} {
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
    return [llength $split_plan]
}
