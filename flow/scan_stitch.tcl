# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one domain each
# =============================================================================

# ORFS sources hooks inside a procedure, so the names that the procedures
# below share are declared global.
global block stripe follower buffer_master domain

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set max_length 500
set stripe     [expr {5 * $dbu}]

# Core chains take scan ports from 0 upwards and fabric chains the top two,
# as the mode constraints expect. Every port carries a chain, since an
# unused scan output would be a constant.
set port_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set fabric_ports 2
set first_port [dict create core_clk 0 fabric_clk [expr {$port_count - 1}]]
set port_step  [dict create core_clk 1 fabric_clk -1]
set port_limit [dict create core_clk [expr {$port_count - $fabric_ports}] fabric_clk $fabric_ports]

# -----------------------------------------------------------------------------
# Netlist tracing
# -----------------------------------------------------------------------------

proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# Through buffers and inverters to the first cell that does more
proc source_of {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list $net {}]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [list $net $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Scan flops whose D the net drives, through buffers and inverters
proc d_loads {net} {
    global domain
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            continue
        }
        set cell [$load getInst]
        if {[dict exists $domain $cell] && [[$load getMTerm] getName] eq "D"} {
            lappend found $cell
        } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            lappend found {*}[d_loads [[$cell findITerm Y] getNet]]
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers and clock gates
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
    error "scan_stitch: no clock port behind [$inst getName]"
}

# -----------------------------------------------------------------------------
# Scan flops by domain, and synchronizer stages
# -----------------------------------------------------------------------------

set flops  {}
set domain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domain $inst [domain_of $inst]
    }
}

# A flop whose D comes straight from a flop of the other domain and which
# feeds exactly one flop is a synchronizer's first stage. That flop must
# follow it in the chain, so that the stage drives nothing but the next
# stage. Handshake data registers feed more and are stitched like any other.
set follower {}
foreach inst $flops {
    lassign [source_of [[$inst findITerm D] getNet]] net driver
    if {$driver eq ""} {
        continue
    }
    set source [$driver getInst]
    if {![dict exists $domain $source] || [dict get $domain $source] eq [dict get $domain $inst]} {
        continue
    }
    set next [d_loads [[$inst findITerm QN] getNet]]
    if {[llength $next] == 1 && [dict get $domain [lindex $next 0]] eq [dict get $domain $inst]} {
        dict set follower $inst [lindex $next 0]
    }
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Stripes 5 um high, walked west to east and back in turn
proc placement_order {insts} {
    global stripe
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc with_followers {order} {
    global follower
    set moved [dict values $follower]
    set result {}
    foreach inst $order {
        if {$inst in $moved} {
            continue
        }
        lappend result $inst
        while {[dict exists $follower $inst]} {
            set inst [dict get $follower $inst]
            lappend result $inst
        }
    }
    return $result
}

set chains {}
foreach clock {core_clk fabric_clk} {
    set members {}
    foreach inst $flops {
        if {[dict get $domain $inst] eq $clock} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        continue
    }
    set order [with_followers [placement_order $members]]
    set total [llength $order]
    set count [dict get $port_limit $clock]
    if {$total < $count} {
        error "scan_stitch: $clock has $total scan flops for $count chains"
    }

    # Too few ports give longer chains, which the floorplan check fails.
    if {$total > $count * ($max_length - 1)} {
        puts "scan_stitch: $clock has $total flops for $count chains of at most $max_length"
    }

    # Chains of equal length within one flop. A chain never ends on a
    # synchronizer stage, so its follower joins it and the next chain starts
    # one later.
    set port  [dict get $first_port $clock]
    set start 0
    for {set chain 1} {$chain <= $count} {incr chain} {
        set cut [expr {$chain == $count ? $total : max($start + 1, round($chain * $total / double($count)))}]
        while {$cut < $total && [dict exists $follower [lindex $order [expr {$cut - 1}]]]} {
            incr cut
        }
        if {$cut <= $start} {
            error "scan_stitch: $clock chain $chain is empty"
        }
        lappend chains [list $port $clock [lrange $order $start [expr {$cut - 1}]]]
        set start $cut
        incr port [dict get $port_step $clock]
    }
}

if {[llength $chains] != $port_count} {
    error "scan_stitch: [llength $chains] chains for $port_count scan ports"
}

# -----------------------------------------------------------------------------
# Connection
# -----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {name input output near} {
    global block buffer_master
    set inst [odb::dbInst_create $block $buffer_master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set box  [$near getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Remove the tie cell, and any port buffer, that held an output low and now
# drives nothing
proc remove_dead {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead $input
    }
}

proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

foreach chain $chains {
    lassign $chain port clock members

    # Chain input from its port through a port buffer
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set in_net   [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$port"]
        $scan_in connect $in_net
    }
    set previous {}
    foreach load [$in_net getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
            set previous [[[$load getInst] findITerm Y] getNet]
        }
    }
    if {$previous eq ""} {
        set previous [odb::dbNet_create $block "scan_chain_${port}_in"]
        port_buffer "scan_in_buffer_$port" $in_net $previous $scan_in
    }

    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # Chain output through a port buffer, in place of the RTL's tie-off
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    remove_dead $old_net
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $scan_out connect $out_net
    port_buffer "scan_out_buffer_$port" $previous $out_net $scan_out
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Repair skips scan_en, which is constant under case analysis in both modes,
# so its tree is built here. Loads are taken in chain order, which follows
# the placement, and every 24 of them share a leaf buffer at their centre.
# Every 24 leaves share a trunk buffer, and the port buffer drives the
# trunks.
proc drive_groups {loads size master prefix} {
    global block
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set index [llength $drivers]
        set net   [odb::dbNet_create $block "${prefix}_net_$index"]
        set inst  [odb::dbInst_create $block $master "${prefix}_$index"]
        [$inst findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend drivers [$inst findITerm A]
    }
    return $drivers
}

set scan_en     [$block findBTerm scan_en]
set scan_en_net [$scan_en getNet]
set ordered {}
set in_chain {}
foreach chain $chains {
    foreach inst [lindex $chain 2] {
        lappend ordered [$inst findITerm SE]
        dict set in_chain $inst 1
    }
}
set others {}
foreach iterm [$scan_en_net getITerms] {
    if {![dict exists $in_chain [$iterm getInst]]} {
        lappend others [$iterm getInst]
    }
}
foreach inst [placement_order $others] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $scan_en_net && [$iterm isInputSignal]} {
            lappend ordered $iterm
        }
    }
}

set db     [ord::get_db]
set leaves [drive_groups $ordered 24 [$db findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set trunks [drive_groups $leaves 24 [$db findMaster BUFx8_ASAP7_75t_L] scan_en_trunk]
set trunk_net [odb::dbNet_create $block scan_en_trunk]
foreach iterm $trunks {
    $iterm connect $trunk_net
}
port_buffer scan_en_buffer $scan_en_net $trunk_net $scan_en
[$block findInst scan_en_buffer] swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
puts "scan_stitch: scan_en drives [llength $ordered] pins through [llength $trunks] trunk and [llength $leaves] leaf buffers"

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chains [llength $chains] of $port_count ports, [llength $flops] scan flops, [dict size $follower] synchronizer stages kept with their followers"
foreach chain $chains {
    lassign $chain port clock members
    puts $report "chain $port $clock [llength $members] scan_in\[$port\] scan_out\[$port\]"
}
foreach chain $chains {
    lassign $chain port clock members
    puts $report ""
    puts $report "chain $port"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan_stitch: [llength $chains] chains over [llength $flops] scan flops, report in $::env(REPORTS_DIR)/scan_chains.rpt"

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

# Timing-driven placement and the scan_en tree add buffers whose VDD and VSS
# pins are still open.
global_connect
