# =============================================================================
# eco_route.tcl
# ECO route of the changed nets around the held ones
# =============================================================================

# Run through ORFS in the ECO variant after eco_hold.py, once a phase.
# A phase that leaves violations before the last one saves its database
# as 5_2_held_PHASE.odb for eco_free.py, which sets the held nets at the
# markers free for the next phase. Otherwise the result is saved for
# eco_restore.py, which gives the held nets their wires back, and a last
# run on the restored database (DTE_ECO_PHASE = restored) saves the
# variant's detailed route result.

source $::env(SCRIPTS_DIR)/load.tcl
set held_odb $::env(DTE_ECO_HELD_ODB)
set phase    $::env(DTE_ECO_PHASE)
set phases   $::env(DTE_ECO_ROUTE_PHASES)
log_cmd read_db $held_odb
set block [ord::get_db_block]

# The restored database: the antenna check and the stage's result.
if {$phase eq "restored"} {
    check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    exit
}

# -----------------------------------------------------------------------------
# Pin access
# -----------------------------------------------------------------------------

# The ECO's new and resized cells have no pin access (index -1) beside the
# routed cells' access points. On such a database the router crashed when
# it wrote its access points back, in odb::dbITerm::setAccessPoint (run
# eco-route-11), and so did the pin_access command alone (probe on the same
# database). When the two kinds are mixed, every cell's access is cleared,
# so that the router computes them all again, as on a placed database; no
# shape changes.
proc clear_pin_access {block} {
    set without 0
    set with 0
    set slots -1
    foreach inst [$block getInsts] {
        set slot [$inst getPinAccessIdx]
        if {$slot < 0} {
            incr without
        } else {
            incr with
            set slots [expr {max($slots, $slot)}]
        }
    }
    # DTE_ECO_CLEAR_ACCESS = 1 clears a complete catalog as well: the
    # repair's route of run eco-17 crashed in the same write-back on a
    # restored database whose cells all had access.
    set forced [expr {[info exists ::env(DTE_ECO_CLEAR_ACCESS)] && $::env(DTE_ECO_CLEAR_ACCESS) eq "1"}]
    if {($without == 0 || $with == 0) && !($forced && $with > 0)} {
        puts "eco_route: pin access of $with cells kept, $without without"
        return
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    set pins 0
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot <= $slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
                incr pins
            }
        }
    }
    # The pins' access points go with their pins; the block's own are
    # read again after them.
    set points 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr points
    }
    puts "eco_route: pin access cleared, $with cells with and $without without,\
        [dict size $masters] masters, $pins pins, $points block access points"
}
clear_pin_access $block

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

# The router cannot rip up held wiring, so violations against it stand
# through every later pass (run route-7: 19 from the 9th pass on). The
# passes are capped, and the next phase frees the held nets at the markers.
set drc_report $::env(REPORTS_DIR)/5_route_drc_$phase.rpt
log_cmd detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(DTE_ECO_ROUTE_PASSES) -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco_route: phase $phase of $phases, $violations violations"
file copy -force $drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

if {$violations > 0 && $phase < $phases} {
    set phase_odb $::env(RESULTS_DIR)/5_2_held_$phase.odb
    write_db $phase_odb
    file copy -force $held_odb.held $phase_odb.held
    puts "eco_route: phase $phase saved for the held nets at its markers to be freed"
    exit
}

# -----------------------------------------------------------------------------
# Held nets back
# -----------------------------------------------------------------------------

# The router's write-back removes the wires of the nets held as special
# wiring (run eco-14), so the last phase saves its result as 5_2_routed.odb
# with the listing of the nets still held, and eco_restore.py copies their
# wires back from the ECO's result. It then runs this script again with
# DTE_ECO_PHASE = restored on its database, for the antenna check and the
# stage's result.
set routed_odb $::env(RESULTS_DIR)/5_2_routed.odb
write_db $routed_odb
file copy -force $held_odb.held $routed_odb.held
puts "eco_route: phase $phase routed, the held nets' wires to be restored"
