# =============================================================================
# cts_prepare.tcl
# Clock tree root buffer and clock gate split
# =============================================================================

set_cts_config -root_buf $::env(DTE_CTS_ROOT_BUF)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock gate split
# -----------------------------------------------------------------------------

# A gate in front of several hundred registers sits at the root of a deep
# subtree, so it is clocked well ahead of its registers, and its enable loses
# that time. Each gate with more than DTE_CTS_GATE_SINKS registers is cloned,
# and each copy takes a group of nearby registers. Sign-off proves a gate as
# an enable, so the copies need no entry.
proc sink_groups {sinks groups} {
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach sink $sinks {
        lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set low_groups [expr {$groups / 2}]
    set cut [expr {int(round([llength $sorted] * double($low_groups) / $groups))}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
                   [sink_groups [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

proc group_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gate_limit $::env(DTE_CTS_GATE_SINKS)
set gates_split 0
set gates_added 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {[llength $sinks] <= $gate_limit} {
        continue
    }
    set groups [sink_groups $sinks [expr {int(ceil([llength $sinks] / double($gate_limit)))}]]
    $gate setLocation {*}[group_centre [lindex $groups 0]]

    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$copy"]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$copy"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            $sink disconnect
            $sink connect $net
        }
        $clone setLocation {*}[group_centre $group]
        $clone setPlacementStatus PLACED
        incr gates_added
    }
    incr gates_split
}
puts "cts_prepare: $gates_split clock gates over $gate_limit registers split, $gates_added copies added"
