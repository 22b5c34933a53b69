# =============================================================================
# eco_check.tcl
# The detailed router's rule check of a routed ECO database, tile by tile
# =============================================================================

# Usage: DTE_CHECK_ODB=IN.odb DTE_CHECK_REPORT=OUT.rpt [DTE_CHECK_TILE=um]
#        openroad -no_init -no_splash -exit eco_check.tcl
# The held route applies neither corner spacing nor end-of-line rules
# between the nets that it routes and the special wiring that stands for the
# held nets, so its own count ends at 0 while sign-off counts hundreds (runs
# signoff-e14 and signoff-e17). The router's checker, run on the restored
# database where every net is ordinary wiring, finds them: on one 80 x 60 um
# box of run eco-17's layout it found all 86 of sign-off's violations there
# (probe, run eco-17). A check of the whole die at once took the machine's
# whole memory, so the die is checked in tiles, one check_drc each.
#
# OUT.rpt lists, in the router's own report format, the markers between two
# different signal nets, which are the kind that sign-off's routing group
# lists and the kind that a route of those nets can repair. The others
# (a net against a cell's own shapes, for example) are counted and left out.

set odb    $::env(DTE_CHECK_ODB)
set report $::env(DTE_CHECK_REPORT)
set tile   [expr {[info exists ::env(DTE_CHECK_TILE)] ? $::env(DTE_CHECK_TILE) : 81}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

read_db $odb
set block [ord::get_db_block]
set_thread_count $threads

# The checker reads every guide ahead of its first tile, which took over 5
# minutes on run eco-17's layout; with them cleared in this session (the
# database is not written) a tile took under a minute.
foreach net [$block getNets] {
    $net clearGuides
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set step [expr {int($tile * $dbu)}]

set kept    {}
set dropped 0
set tiles   0
set start   [clock seconds]
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
        set x2 [expr {min($x + $step, [$die xMax])}]
        set y2 [expr {min($y + $step, [$die yMax])}]
        set part $report.tile
        file delete -force $part
        drt::check_drc -box [list $x $y $x2 $y2] -output_file $part
        if {![file exists $part]} {
            error "eco_check: no report for the tile at ($x $y)"
        }
        incr tiles
        set channel [open $part]
        set text [read $channel]
        close $channel
        file delete -force $part
        # Each marker is three lines: its type, its sources and its box.
        set lines [split [string trimright $text \n] \n]
        if {[llength $lines] % 3 != 0} {
            error "eco_check: unread lines in the report of the tile at ($x $y)"
        }
        foreach {type sources box} $lines {
            if {![string match "violation type:*" $type]
                    || ![string match "*srcs:*" $sources]
                    || ![string match "*bbox = *" $box]} {
                error "eco_check: unread marker in the tile at ($x $y): $type"
            }
            set nets {}
            foreach source [lrange [string trim $sources] 1 end] {
                if {[string match "net:*" $source]} {
                    set name [string range $source 4 end]
                    set net [$block findNet [string map {\\ {}} $name]]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        lappend nets $name
                    }
                }
            }
            if {[llength [lsort -unique $nets]] == 2} {
                lappend kept [join [list $type $sources $box] \n]
            } else {
                incr dropped
            }
        }
    }
}

set channel [open $report w]
foreach marker [lsort -unique $kept] {
    puts $channel $marker
}
close $channel
puts [format "eco_check: %d markers between two signal nets, %d others left out, %d tiles of %d um, %d s" \
    [llength [lsort -unique $kept]] $dropped $tiles $tile [expr {[clock seconds] - $start}]]
