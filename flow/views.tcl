# =============================================================================
# views.tcl
# Timing model, abstract and parasitics of the final layout
# =============================================================================

# Run once for each corner by 'make views', with DTE_ODB, DTE_SPEF,
# DTE_CORNER (slow or fast), DTE_SDC and DTE_VIEWS set. Only that corner's
# Liberty is loaded, so the model takes no delay from the other corner.

set kit    [file join $::env(FLOW_HOME) platforms asap7]
set corner $::env(DTE_CORNER)
set views  $::env(DTE_VIEWS)
set code   [dict get {slow SS fast FF} $corner]

foreach file [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${code}_nldm_2*.lib*] {
    read_liberty $file
}
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(DTE_ODB)

set ::clock_tree_built 1
read_sdc $::env(DTE_SDC)
read_spef $::env(DTE_SPEF)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_timing_model -library_name dte_$corner -cell_name dte $views/dte_$corner.lib
file copy -force $::env(DTE_SPEF) $views/dte_$corner.spef

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# The abstract writer covers the whole of M7, so its M7 obstruction is
# replaced by one between each pair of reserved tracks. A parent wire on a
# reserved track then keeps minimum spacing to the block's own M7 wires.
source [file join [file dirname [info script]] m7_tracks.tcl]

proc reserved_m7_obstructions {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set m7    [$tech findLayer M7]
    set die   [$block getDieArea]
    set grid  [[$block findTrackGrid $m7] getGridX]
    set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set reach [expr {$pitch - [$m7 getWidth] / 2}]
    set centres [reserved_m7_tracks]
    if {[llength $centres] < 2} {
        error "views: no reserved M7 tracks in the track grid"
    }
    set edges [list [expr {[$die xMin] - $reach}] {*}[lsort -integer $centres] [expr {[$die xMax] + $reach}]]
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set x0 [expr {max($left + $reach, [$die xMin])}]
        set x1 [expr {min($right - $reach, [$die xMax])}]
        if {$x1 > $x0} {
            lappend rects [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
                               [expr {double([$die yMin]) / $dbu}] [expr {double($x1) / $dbu}] \
                               [expr {double([$die yMax]) / $dbu}]]
        }
    }
    return $rects
}

if {$corner eq "slow"} {
    set lef $views/dte.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set result {}
    set in_obs 0
    set layer {}
    set replaced 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            lappend result $line
            if {$layer eq "M7"} {
                lappend result {*}[reserved_m7_obstructions]
                incr replaced
            }
            continue
        }
        if {$in_obs && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        lappend result $line
    }
    if {$replaced != 1} {
        error "views: $replaced M7 obstruction blocks in $lef"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $result \n]
    close $channel
}
puts "views: $corner model written to $views"
