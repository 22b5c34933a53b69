# =============================================================================
# check_place.tcl
# Macro legality and supply connections of a placed database
# =============================================================================
#
# Run as: PLACED_ODB=<file.odb> openroad -exit scripts/check_place.tcl
# With CHECK_PLACE_FAULT=macro or supply, a fault is planted in memory first,
# so that the check can be seen to fail.

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
    puts "check_place: FAIL no placed database (PLACED_ODB)"
    exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures 0

proc report_item {name ok figure} {
    upvar 1 failures failures
    if {$ok} {
        puts [format "check_place: PASS %-24s %s" $name $figure]
    } else {
        puts [format "check_place: FAIL %-24s %s" $name $figure]
        incr failures
    }
}

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------

set fault [expr {[info exists ::env(CHECK_PLACE_FAULT)] ? $::env(CHECK_PLACE_FAULT) : ""}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$fault eq "macro" && [llength $macros] >= 2} {
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    [lindex $macros 1] setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
}
if {$fault eq "supply"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "POWER"} {
                    $iterm disconnect
                    break
                }
            }
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Macros: count, placement, inside the core, no overlap
# -----------------------------------------------------------------------------

report_item macro_count [expr {[llength $macros] == 11}] "[llength $macros] macros"

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set status [$inst getPlacementStatus]
    report_item "placed $name" [expr {$status in {FIRM LOCKED COVER}}] $status
    set inside [expr {[lindex $rect 0] >= [lindex $core_box 0] && [lindex $rect 1] >= [lindex $core_box 1]
                   && [lindex $rect 2] <= [lindex $core_box 2] && [lindex $rect 3] <= [lindex $core_box 3]}]
    report_item "inside $name" $inside "box $rect core $core_box"
    lappend boxes [list $name $rect]
}

set overlaps {}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] name_a a
        lassign [lindex $boxes $j] name_b b
        if {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
            && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]} {
            lappend overlaps "$name_a/$name_b"
        }
    }
}
report_item macro_overlap [expr {[llength $overlaps] == 0}] "[llength $overlaps] overlapping pairs $overlaps"

# -----------------------------------------------------------------------------
# Supplies: every power and ground pin on a supply net
# -----------------------------------------------------------------------------

set unconnected 0
set examples {}
set unplaced 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {[llength $examples] < 5} {
                lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
report_item supply_pins [expr {$unconnected == 0}] "$unconnected unconnected $examples"
report_item placed_cells [expr {$unplaced == 0}] "$unplaced unplaced instances"

if {$failures > 0} {
    puts "check_place: FAIL ($failures items)"
    exit 1
}
puts "check_place: PASS"
