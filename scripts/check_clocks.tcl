# =============================================================================
# check_clocks.tcl
# Clock tree slew, skew and insertion delay per corner and mode
# =============================================================================

# Run as: DTE_ODB=6_final.odb DTE_SPEF=6_final.spef openroad -exit scripts/check_clocks.tcl
# The script starts one session for each mode and corner, since the timer
# mixes corners in one session, and then sums up. A clock tree pin fails
# where its slew is over the SDC's set_max_transition -clock_path at any
# corner or, without one, over 60 ps at the typical corner. With
# DTE_SELFTEST_DIR set, one leaf buffer of the core tree is replaced by a
# weak delay cell in a copy of the database written there, and the copy
# must put more pins over the limit than the original at typical.

set root     [file normalize [file join [file dirname [info script]] ..]]
set kit      [file join $::env(FLOW_HOME) platforms asap7]
set modes    {func shift}
set corners  {slow SS fast FF typical TT}
set default_limit 60.0

# -----------------------------------------------------------------------------
# One mode and corner
# -----------------------------------------------------------------------------

proc is_tree_cell {master} {
    return [regexp {^(BUF|INV|HB|ICG)} $master]
}

# Every pin of a clock's tree: inputs and outputs of its buffers, inverters
# and gates, and the clock pins of the registers and macros it reaches
proc tree_pins {clock} {
    set pins {}
    set seen {}
    set nets {}
    foreach source [get_property $clock sources] {
        set term [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "clock source [get_full_name $source] is not a connected port"
        }
        lappend nets [get_nets [[$term getNet] getName]]
    }
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $pin
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![is_tree_cell $master]} continue
            if {[string match ICG* $master] && [get_property $pin lib_pin_name] ne "CLK"} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend pins $output
                set net [[sta::sta_to_db_pin $output] getNet]
                if {$net ne "NULL"} {
                    lappend nets [get_nets [$net getName]]
                }
            }
        }
    }
    return $pins
}

proc measure {} {
    global kit root default_limit
    set mode   $::env(DTE_CHECK_MODE)
    set corner $::env(DTE_CHECK_CORNER)
    set code   $::env(DTE_CHECK_CODE)

    foreach file [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${code}_nldm_2*.lib*] {
        read_liberty $file
    }
    # The macros have a typical view only, used at every corner.
    read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
    read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib
    read_db $::env(DTE_ODB)

    set sdc [file join $root constraints $mode.sdc]
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::env(DTE_SPEF)
    set_propagated_clock [all_clocks]

    # A clock-path transition limit in the SDC binds at every corner.
    set text [read [set channel [open $sdc]]]
    close $channel
    set limit_line [lsearch -inline -regexp [split $text \n] {^\s*set_max_transition\s.*-clock_path}]
    if {$limit_line ne "" && [regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $limit_line -> limit]} {
        set source "SDC set_max_transition -clock_path"
        set judged 1
    } else {
        set limit  $default_limit
        set source "sign-off bar at typical, no limit in the SDC"
        set judged [expr {$corner eq "typical"}]
    }

    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set label "$name/$mode/$corner"
        set pins  [tree_pins $clock]
        if {![llength $pins]} {
            puts "FAIL clock_slew/$label: not measured (no clock tree pin found)"
            continue
        }
        set worst 0.0
        set worst_pin {}
        set over 0
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                puts "FAIL clock_slew/$label: not measured (no slew at [get_full_name $pin])"
                set worst {}
                break
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                incr over
            }
        }
        if {$worst eq ""} continue
        set figure [format "worst %.1f ps at %s, %d of %d tree pins over %.0f ps (%s)" \
                        $worst $worst_pin $over [llength $pins] $limit $source]
        if {$judged} {
            puts "[expr {$over ? "FAIL" : "PASS"}] clock_slew/$label: $figure"
        } else {
            puts "INFO clock_slew/$label: $figure"
        }

        # Insertion delay and skew of the rising edge at the sinks
        close [file tempfile file]
        sta::redirect_file_begin $file
        report_clock_latency -clocks $clock -digits 1
        sta::redirect_file_end
        set text [read [set channel [open $file]]]
        close $channel
        file delete $file
        set range {}
        set skew  {}
        foreach line [split $text \n] {
            if {$range eq "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
                set range [list $low $high]
            } elseif {$skew eq "" && [regexp {^\s*([-0-9.]+) skew$} $line -> skew]} {
                break
            }
        }
        if {$range eq "" || $skew eq ""} {
            puts "FAIL clock_latency/$label: not measured (report_clock_latency unread)"
            continue
        }
        puts [format "INFO clock_latency/%s: insertion %.1f to %.1f ps, skew %.1f ps" $label {*}$range $skew]
    }
}

if {[info exists ::env(DTE_CHECK_MODE)]} {
    if {[catch measure message]} {
        puts "FAIL clock_check/$::env(DTE_CHECK_MODE)/$::env(DTE_CHECK_CORNER): not measured ($message)"
    }
    exit 0
}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

foreach name {DTE_ODB DTE_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name does not name a file"
        exit 1
    }
}

set runs {}
foreach mode $modes {
    foreach {corner code} $corners {
        lappend runs [list $mode $corner $code $::env(DTE_ODB)]
    }
}

if {[info exists ::env(DTE_SELFTEST_DIR)]} {
    file mkdir $::env(DTE_SELFTEST_DIR)
    read_db $::env(DTE_ODB)
    set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
    set victim {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_leaf_* [$inst getName]] && [string match *core_clk* [$inst getName]]} {
            set victim $inst
            break
        }
    }
    if {$victim eq "" || ![$victim swapMaster $weak]} {
        puts "check_clocks selftest: FAIL (no core leaf buffer to weaken)"
        exit 1
    }
    set weak_odb [file join $::env(DTE_SELFTEST_DIR) weak_leaf.odb]
    write_db $weak_odb
    puts "selftest: [$victim getName] replaced by HB1xp67 in $weak_odb"

    # The weak copy must put more core tree pins over the limit than the
    # database it came from.
    set runs [list [list func typical TT $::env(DTE_ODB)] [list func typical TT $weak_odb]]
}

# Three sessions at a time, one thread each
set lines {}
while {[llength $runs]} {
    set batch [lrange $runs 0 2]
    set runs  [lrange $runs 3 end]
    set pipes {}
    foreach run $batch {
        lassign $run mode corner code odb
        set ::env(DTE_ODB)          $odb
        set ::env(DTE_CHECK_MODE)   $mode
        set ::env(DTE_CHECK_CORNER) $corner
        set ::env(DTE_CHECK_CODE)   $code
        lappend pipes [list $run [open "|openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1"]]
    }
    foreach entry $pipes {
        lassign $entry run pipe
        set found 0
        while {[gets $pipe line] >= 0} {
            if {[regexp {^(PASS|FAIL|INFO) } $line]} {
                puts $line
                lappend lines $line
                incr found
            }
        }
        if {[catch {close $pipe} message] || !$found} {
            set line "FAIL clock_check/[join [lrange $run 0 1] /]: session ended without figures ([string range $message 0 200])"
            puts $line
            lappend lines $line
        }
    }
}
unset ::env(DTE_CHECK_MODE)

set failures [llength [lsearch -all -regexp $lines {^FAIL }]]
if {[info exists ::env(DTE_SELFTEST_DIR)]} {
    set counts {}
    foreach line [lsearch -all -inline -regexp $lines {clock_slew/core_clk/}] {
        if {[regexp {, (\d+) of \d+ tree pins over} $line -> over]} {
            lappend counts $over
        }
    }
    lassign $counts before after
    if {[llength $counts] == 2 && $after > $before} {
        puts "check_clocks selftest: PASS (the weak leaf put $after core tree pins over the limit, $before before)"
        exit 0
    }
    puts "check_clocks selftest: FAIL (core tree pins over the limit: [join $counts { then }])"
    exit 1
}
puts [expr {$failures ? "check_clocks: FAIL ($failures targets)" : "check_clocks: PASS"}]
exit [expr {$failures ? 1 : 0}]
