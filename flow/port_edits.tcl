# =============================================================================
# port_edits.tcl
# Port-register alignment and gate delay chain trims
# =============================================================================

# Sourced after clock_edits.tcl, whose buffer, names and edit list it
# shares: by the post-tree hook (cts_repair.tcl), on the placement
# estimate, so that the first routed layout has its port registers near
# the mean arrival, and by the ECO (eco.tcl) on the extracted routed
# database. Times are in the libraries' unit (ps).

# The mean late arrival at a clock's register clock pins, and the distance
# from it that sign-off allows a register on a port path: 5% of the period,
# at least 30 ps.
proc clock_mean {clock} {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "INF" && $arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

# Clock pin of each register, by cell name
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    return $pins
}

proc port_skew_limit {clock} {
    return [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}


# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, and sign-off holds the
# registers on port paths within 5% of the period of it. The registers are
# found through the timing graph: every register that an input port
# reaches and every register that reaches an output port. The resets,
# timed by a maximum delay alone, and scan_en, held at 0 in func and given
# 2 ns in shift, have no budget and are left out (DTE_UNBUDGETED_PORTS).
proc port_registers {} {
    if {[info exists ::port_register_pins]} {
        return $::port_register_pins
    }
    set clock_pins [register_clock_pins]
    set skip {}
    foreach port [get_ports $::env(DTE_UNBUDGETED_PORTS)] {
        dict set skip [get_full_name $port] 1
    }
    set found {}
    foreach port [all_inputs -no_clocks] {
        if {[dict exists $skip [get_full_name $port]]} {
            continue
        }
        foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
            set cell [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $clock_pins $cell]} {
                dict set found $cell [dict get $clock_pins $cell]
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
            set cell [get_full_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $clock_pins $cell]} {
                dict set found $cell [dict get $clock_pins $cell]
            }
        }
    }
    set ::port_register_pins [dict values $found]
    return $::port_register_pins
}

# A register found too early gets buffers ahead of its clock pin, up to the
# limit less a margin, unless the paths it launches would keep less than
# that margin. A register found too late is only listed here; one behind a
# gate delay chain is moved by trim_port_chains.
proc align_port_registers {clock margin step} {
    set mean  [clock_mean $clock]
    set limit [port_skew_limit $clock]
    set late 0
    set plan {}
    set of_clock {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set of_clock [get_full_name $pin] 1
    }
    # Registers that miss setup on a path from an input port are taken as
    # well: an early clock there is the miss.
    set candidates [port_registers]
    set clock_pins [register_clock_pins]
    set missing {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set cell [get_full_name [get_cells -quiet -of_objects [get_property $path_end endpoint]]]
        if {[dict exists $clock_pins $cell]} {
            set pin [dict get $clock_pins $cell]
            lappend candidates $pin
            dict set missing [get_full_name $pin] [get_property $path_end slack]
        }
    }
    puts "align_port_registers: [llength $candidates] registers on port paths or missing setup from a port"
    set done {}
    foreach pin $candidates {
        if {![dict exists $of_clock [get_full_name $pin]] || [dict exists $done [get_full_name $pin]]} {
            continue
        }
        dict set done [get_full_name $pin] 1
        set arrival [get_property $pin arrival_max_rise]
        set offset  [expr {$arrival - $mean}]
        if {$offset > $limit - $margin} {
            incr late
            lappend ::clock_edits [format "port late    %-48s %+7.1f ps from the mean" [get_full_name $pin] $offset]
            continue
        }
        # Early registers move to the limit less the margin; a register
        # that misses setup from a port moves until it has the margin of
        # slack, as long as it stays inside the limit.
        set need 0
        if {$offset < -($limit - $margin)} {
            set need [expr {int(ceil((-$offset - ($limit - $margin)) / $step))}]
        }
        if {[dict exists $missing [get_full_name $pin]]} {
            set slack [dict get $missing [get_full_name $pin]]
            set room  [expr {int(floor(($limit - $margin - $offset) / $step))}]
            set need  [expr {max($need, min(int(ceil(($margin - $slack) / $step)), $room))}]
        }
        if {$need == 0} {
            continue
        }
        set launch INF
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
            set output_slack [get_property $output slack_max]
            if {$output_slack ne "INF" && ($launch eq "INF" || $output_slack < $launch)} {
                set launch $output_slack
            }
        }
        if {$launch ne "INF"} {
            set need [expr {min($need, int(floor(($launch - $margin) / $step)))}]
        }
        lappend plan $pin [expr {max($need, 0)}]
        lappend ::clock_edits [format "port clock   %-48s %+7.1f ps from the mean, %d buffers, launch slack %7.1f ps" \
                                 [get_full_name $pin] $offset [expr {max($need, 0)}] $launch]
    }
    foreach {pin need} $plan {
        for {set index 0} {$index < $need} {incr index} {
            clock_insert $pin [pin_location $pin]
        }
    }
    return [list $mean $late [expr {[llength $plan] / 2}]]
}

# -----------------------------------------------------------------------------
# Gate delay chains behind late port registers
# -----------------------------------------------------------------------------

# The tree stage puts a chain of buffers ahead of a late-enabled gate's
# clock pin, and the port registers behind such a gate can then be clocked
# later than the port skew limit allows (run signoff-w2: 77 ps against
# 44.4 ps behind a pool gate). The buffers of the chain nearest the gate
# are removed until its latest port register is the margin inside the
# limit, as long as its earliest one stays inside the limit too and the
# gate's enable keeps the setup margin of slack. Run eco-3 took 54.5 ps
# from chains whose enables had 24.5 ps and left the repair to win the
# rest back, which it did not (setup -36.6 ps after routing): a gate whose
# enable cannot pay keeps its chain, and its late port registers are
# listed.

# The chain buffers ahead of a gate's clock pin, nearest the gate first:
# cells that clock_edits.tcl named, each driving only the next.
proc chain_buffers {gate} {
    set chain {}
    set pin [get_pins $gate/CLK]
    while {1} {
        set net    [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$net eq "" || [llength $driver] != 1} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {^(cts|eco)_clock_buffer_[0-9]+$} [get_full_name $cell]]
            || [llength [get_pins -of_objects $net -filter "direction==input"]] != 1} {
            break
        }
        lappend chain $cell
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return $chain
}

# Takes a buffer out: its loads move to its input net.
proc remove_clock_buffer {cell} {
    set inst    [sta::sta_to_db_inst $cell]
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getInst] getName] ne [$inst getName]} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# The clock gate that a register clock pin is behind, through the tree's
# buffers and inverters, or "" if none
proc gate_of {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $cell]
        }
        if {![string match {[BI][UN][FV]*} $master]} {
            return ""
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return ""
}

proc trim_port_chains {clock margin enable_margin} {
    set mean  [clock_mean $clock]
    set limit [port_skew_limit $clock]
    set of_clock {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        dict set of_clock [get_full_name $pin] 1
    }
    # Offsets of the port registers behind each gate
    set gates {}
    foreach pin [port_registers] {
        if {![dict exists $of_clock [get_full_name $pin]]} {
            continue
        }
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        set gate [gate_of $pin]
        if {$gate eq ""} {
            if {$offset > $limit} {
                lappend ::clock_edits [format "port late    %-48s %+7.1f ps from the mean, behind no gate" \
                                         [get_full_name $pin] $offset]
            }
            continue
        }
        dict lappend gates $gate $offset
    }
    set removed 0
    dict for {gate offsets} $gates {
        set latest   [tcl::mathfunc::max {*}$offsets]
        set earliest [tcl::mathfunc::min {*}$offsets]
        if {$latest <= $limit - $margin} {
            continue
        }
        set need [expr {$latest - ($limit - $margin)}]
        set room [expr {$earliest + $limit}]
        set clock_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
        set enable_slack  [get_property [get_pins $gate/ENA] slack_max]
        set take {}
        set gain 0.0
        foreach cell [chain_buffers $gate] {
            set input_arrival [get_property [get_pins -of_objects $cell -filter "direction==input"] arrival_max_rise]
            set step [expr {$clock_arrival - $input_arrival}]
            if {$step > $room || $step > $enable_slack - $enable_margin} {
                break
            }
            lappend take $cell
            set gain $step
            if {$gain >= $need} {
                break
            }
        }
        lappend ::clock_edits [format "port chain   %-48s latest %+7.1f ps, %d buffers out, %6.1f ps earlier, enable slack %7.1f ps before" \
                                 $gate $latest [llength $take] $gain $enable_slack]
        foreach cell $take {
            remove_clock_buffer $cell
            incr removed
        }
    }
    return $removed
}
