# =============================================================================
# eco_edits.tcl
# Late port registers behind no gate, far clock loads, slow signal nets and
# stronger clock drivers of the ECO
# =============================================================================

# Sourced by the ECO (eco.tcl) after clock_edits.tcl and port_edits.tcl,
# whose edit list, counters and procedures it shares. Only the ECO reads
# it, so that a change here reruns the ECO alone. Times are in the
# libraries' unit (ps) and distances in microns.

# Cells that an edit here moved: their nets keep the extracted wires of
# the old place, so the ECO gives them a wire load from their pins as
# well (annotate_edited_nets).
set ::moved_cells {}
set ::scan_clones 0

# -----------------------------------------------------------------------------
# Late port registers behind no gate
# -----------------------------------------------------------------------------

# A port register can sit far from the rest of its clock's registers,
# pulled there by a port or a scan input, and be clocked through a long
# branch of the tree: run signoff-w5 read u_fabric_reset_sync.p1, at the
# south edge by the scan input of its chain, 113.3 ps behind the fabric
# clock's mean against a limit of 100 ps, through a clone and a long-wire
# buffer 200 um from the other fabric registers at the north edge. With no
# gate delay chain to shorten, such a register moves beside the driver of
# the nearest register clock net whose loads all lie within the limit less
# the margin of the mean, behind no gate, and its clock pin joins that net.
# The driver that clocked it alone before is removed. Its data nets are
# routed again from the new place, and the repairs after this see them
# with a wire load from their pins.
proc move_late_port_registers {clock margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set mean  [clock_mean $clock]
    set limit [port_skew_limit $clock]
    set band  [expr {$limit - $margin}]

    # Register clock nets of this clock: loads' arrivals and the driver
    set nets {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set net [get_nets -of_objects $pin]
        dict lappend nets [get_full_name $net] [get_property $pin arrival_max_rise]
    }
    set targets {}
    dict for {name arrivals} $nets {
        if {"INF" in $arrivals || "" in $arrivals} {
            continue
        }
        if {[tcl::mathfunc::max {*}$arrivals] > $mean + $band
            || [tcl::mathfunc::min {*}$arrivals] < $mean - $band} {
            continue
        }
        set net    [sta::find_net $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1
            || ![string match {BUF*} [get_property [get_cells -of_objects $driver] ref_name]]} {
            continue
        }
        set load [lindex [get_pins -of_objects $net -filter "direction==input"] 0]
        if {[gate_of $load] ne ""} {
            continue
        }
        lappend targets [list $net $driver {*}[pin_location $driver]]
    }

    set of_clock {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set of_clock [get_full_name $pin] 1
    }
    set moved 0
    foreach pin [port_registers] {
        if {![dict exists $of_clock [get_full_name $pin]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "INF" || $arrival eq "" || $arrival - $mean <= $band || [gate_of $pin] ne ""} {
            continue
        }
        lassign [pin_location $pin] x y
        set best ""
        foreach target $targets {
            set distance [expr {abs([lindex $target 2] - $x) + abs([lindex $target 3] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$target]
            }
        }
        if {$best eq ""} {
            lappend ::clock_edits [format "port late    %-48s %+7.1f ps from the mean, no register clock net within the limit" \
                                     [get_full_name $pin] [expr {$arrival - $mean}]]
            continue
        }
        lassign $best distance net driver driver_x driver_y
        set iterm     [sta::sta_to_db_pin $pin]
        set old_net   [$iterm getNet]
        set old_name  [$old_net getName]
        $iterm disconnect
        $iterm connect [sta::sta_to_db_net $net]
        set inst [$iterm getInst]
        $inst setLocation [expr {int($driver_x * $dbu)}] [expr {int($driver_y * $dbu)}]
        $inst setPlacementStatus PLACED
        dict set ::moved_cells [$inst getName] $inst
        incr moved
        # A buffer left without a load is taken out, and so is its net.
        set removed ""
        if {[llength [$old_net getITerms]] == 1} {
            set old_driver [[lindex [$old_net getITerms] 0] getInst]
            if {[string match {BUF*} [[$old_driver getMaster] getName]]} {
                set removed [$old_driver getName]
                odb::dbInst_destroy $old_driver
                odb::dbNet_destroy $old_net
            }
        }
        lappend ::clock_edits [format "port moved   %-48s %+7.1f ps from the mean, %.0f um to %s (loads within the limit)%s" \
                                 [get_full_name $pin] [expr {$arrival - $mean}] $distance [get_full_name $net] \
                                 [expr {$removed eq "" ? "" : ", $removed removed"}]]
    }
    return $moved
}

# -----------------------------------------------------------------------------
# Clock loads at the end of a long wire
# -----------------------------------------------------------------------------

# split_slow_nets moves the farther half of a slow clock net's loads to a
# clone at their centre, so it takes no net whose farther half is one
# load: a clone beside that load would keep the long wire at its own
# input. Run signoff-b11 read u_fabric_reset_sync.release_meta at 117.5 ps
# at typical, 130 um from the buffer that drives it and the
# synchronizer's other flop. The edge on such a wire grows with the square
# of its length, so a clock buffer halfway between the driver and the far
# load, driving the load alone, leaves two wires of half the length. A far
# load within min_length of its driver is left to the repair, since there
# the driver, not the wire, sets the edge.
proc repeat_far_clock_loads {slew_limit min_length} {
    set count 0
    foreach net [slow_clock_nets $slew_limit] {
        set net_name [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            continue
        }
        lassign [pin_location $driver] driver_x driver_y
        set keyed {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            if {[[[[sta::sta_to_db_pin $load] getMTerm] getMaster] isBlock]} {
                continue
            }
            lassign [pin_location $load] x y
            lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
        }
        set far [lrange [lsort -real -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
        if {[llength $far] != 1} {
            continue
        }
        lassign [lindex $far 0] length load x y
        set slew [get_property $load slew_max]
        if {$slew eq "INF" || $slew eq "" || $slew <= $slew_limit} {
            continue
        }
        if {$length < $min_length} {
            lappend ::clock_edits [format "not repeated %-48s %6.1f ps, %5.1f um from its driver" \
                                     [get_full_name $load] $slew $length]
            continue
        }
        clock_insert [list $load] [list [expr {($driver_x + $x) / 2.0}] [expr {($driver_y + $y) / 2.0}]]
        incr count
        lappend ::clock_edits [format "far load     %-48s %6.1f ps, %5.1f um, clock buffer halfway" \
                                 [get_full_name $load] $slew $length]
    }
    return $count
}

# -----------------------------------------------------------------------------
# Slow signal nets
# -----------------------------------------------------------------------------

# Pins over a slew limit, by net: read from the checker's own report with
# scan_en free, since the flow's SDC holds it constant and the scan enable
# tree is where sign-off reads the misses (run signoff-w5: 121 pins at SS,
# all on that tree). A line of the report that names no pin stops the ECO.
proc slow_signal_nets {slew_limit} {
    set file [file join $::env(REPORTS_DIR) eco_slew.rpt]
    report_check_types -max_slew -violators > $file
    set nets {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5 || [lindex $line 4] ne "(VIOLATED)"} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} {
            close $channel
            error "eco_edits: no pin [lindex $line 0] in the slew report"
        }
        set net [get_nets -of_objects $pin]
        if {[lindex $line 2] > $slew_limit} {
            dict set nets [get_full_name $net] $net
        }
    }
    close $channel
    return [dict values $nets]
}

# A net of the scan enable tree whose loads lie far from its buffer (run
# eco-5: repair_design left 45 pins over the limit there, and could not
# buffer one such net, RSZ-0075): the buffer is cloned onto the same
# input, and the clone, at the centre of the farther half of the loads,
# takes them, as split_slow_nets does for clock nets. Other signal nets
# are left to the repair, but for the two kinds of driver named below.
proc split_slow_signal_nets {slew_limit min_split} {
    set scan_tree {}
    foreach pin [sta::get_fanout -from [get_ports scan_en] -flat] {
        # The fanout names the port itself too, which is on no net.
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
            dict set scan_tree [get_full_name $net] 1
        }
    }
    set plan {}
    foreach net [slow_signal_nets $slew_limit] {
        set net_name [get_full_name $net]
        set driver   [get_pins -quiet -of_objects $net -filter "direction==output"]
        # The resizer estimates the wire of a routed net from the placement,
        # so it can miss a long net behind a small buffer (run eco-7:
        # net37340, a BUFx2 across 93 um, 501.7 ps). Such a driver is sized
        # up to BUFx4 of its own threshold voltage.
        # A large buffer with many loads close together is slow by its
        # load alone, which the repair's estimate from the placement also
        # misses (run eco-13: net16113, a BUFx10 with 87 loads within
        # 16 x 18 um, 21 pins at up to 338 ps): such a net is split as the
        # scan enable nets are, when it has at least min_split loads.
        set kind scan
        if {![dict exists $scan_tree $net_name]} {
            set master {}
            if {[llength $driver] == 1} {
                set master [get_property [get_cells -of_objects $driver] ref_name]
            }
            if {[llength $driver] == 1 && [regexp {^BUFx[23]_ASAP7_75t_(.+)$} $master -> flavor]} {
                replace_cell [get_cells -of_objects $driver] BUFx4_ASAP7_75t_$flavor
                lappend ::clock_edits [format "slow net     %-48s driver %s sized up to BUFx4" $net_name $master]
                continue
            }
            set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
            if {[llength $driver] != 1 || ![string match {BUF*} $master] || $loads < $min_split} {
                lappend ::clock_edits [format "slow net     %-48s left to the repair: not on the scan enable tree" $net_name]
                continue
            }
            set kind signal
        }
        if {[llength $driver] != 1
            || ![string match {BUF*} [get_property [get_cells -of_objects $driver] ref_name]]} {
            lappend ::clock_edits [format "slow net     %-48s left to the repair: driver is no buffer" $net_name]
            continue
        }
        lassign [pin_location $driver] driver_x driver_y
        set keyed {}
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_location $load] x y
            lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
        }
        if {[llength $keyed] < 2} {
            lappend ::clock_edits [format "slow net     %-48s left to the repair: one load" $net_name]
            continue
        }
        set far [lrange [lsort -real -index 0 $keyed] [expr {[llength $keyed] / 2}] end]
        set sum_x 0.0
        set sum_y 0.0
        foreach item $far {
            set sum_x [expr {$sum_x + [lindex $item 2]}]
            set sum_y [expr {$sum_y + [lindex $item 3]}]
        }
        lappend plan [list $kind $driver [lmap item $far {lindex $item 1}] \
                          [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]]
        lappend ::clock_edits [format "%-12s %-48s %d of %d loads" "$kind split" $net_name [llength $far] [llength $keyed]]
    }
    # clone_driver names its cells by the clock edit counter and marks the
    # new net a clock net; these clones are named apart (eco_scan and
    # eco_signal) and counted apart, and their nets are signal nets.
    set prefix $::clock_prefix
    foreach split $plan {
        set ::clock_prefix eco_[lindex $split 0]
        clone_driver {*}[lrange $split 1 end]
        incr ::scan_clones
        [[ord::get_db_block] findNet ${::clock_prefix}_clone_net_$::clock_inserted] setSigType SIGNAL
    }
    set ::clock_prefix $prefix
    return [llength $plan]
}

# -----------------------------------------------------------------------------
# Stronger drivers of slow clock nets
# -----------------------------------------------------------------------------

# With the clock edits off (the last round) a slow clock net keeps its pins
# and its extracted wires, and its driver alone is made stronger, one size
# at a time until every load is within the limit or the cell has no larger
# size, so that the repairs after it time the change on the extraction.
# After the second round the tree pins over the project's limit were
# inputs at the end of long wires from clock gate copies (ICGx1) and
# buffers (runs layout-checks-e17 and cts-probe-19).
set ::driver_sizes {
    ICG {x1 x2 x3 x4 x5}
    BUF {x2 x3 x4 x5 x6f x8 x10 x12}
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $load slew_max]
        if {$slew ne "INF" && $slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc resize_slow_clock_drivers {slew_limit} {
    set db    [ord::get_db]
    set count 0
    foreach net [slow_clock_nets $slew_limit] {
        set net_name [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            lappend ::clock_edits [format "not resized  %-48s no single driver" $net_name]
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set from [[$inst getMaster] getName]
        if {![regexp {^(ICG|BUF)(x[0-9]+f?)(_ASAP7_.*)$} $from -> family size suffix]} {
            lappend ::clock_edits [format "not resized  %-48s driver %s has no larger size" $net_name $from]
            continue
        }
        set sizes  [dict get $::driver_sizes $family]
        set index  [lsearch -exact $sizes $size]
        if {$index < 0} {
            lappend ::clock_edits [format "not resized  %-48s driver %s is not on the size list" $net_name $from]
            continue
        }
        set larger [lrange $sizes [expr {$index + 1}] end]
        set before [worst_load_slew $net]
        set to     $from
        foreach next $larger {
            set master [$db findMaster $family$next$suffix]
            if {$master eq "NULL"} {
                continue
            }
            $inst swapMaster $master
            set to [$master getName]
            if {[worst_load_slew $net] <= $slew_limit} {
                break
            }
        }
        if {$to eq $from} {
            lappend ::clock_edits [format "not resized  %-48s driver %s has no larger size" $net_name $from]
            continue
        }
        incr count
        lappend ::clock_edits [format "driver up    %-48s %s to %s, worst load %6.1f to %6.1f ps" \
                                 [$inst getName] $from $to $before [worst_load_slew $net]]
    }
    return $count
}
