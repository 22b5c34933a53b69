# =============================================================================
# check_view_sdc.tcl
# Handed-off SDC against the project's SDC
# =============================================================================

source [file join [file dirname [info script]] .. flow view_common.tcl]

# DTE_SIDE=project times the layout at one corner with constraints/MODE.sdc,
# as sign-off reads it, and writes the timing at every port and endpoint to
# DTE_TABLE. DTE_SIDE=view does the same with the handed-off SDC (DTE_SDC)
# and compares the two tables. With DTE_SELFTEST=1 the view side plants two
# faults in copies of the SDC, and each must be caught.

set side      $::env(DTE_SIDE)
set mode      $::env(DTE_MODE)
set corner    $::env(DTE_CORNER)
set table     $::env(DTE_TABLE)
set selftest  [expr {[info exists ::env(DTE_SELFTEST)] && $::env(DTE_SELFTEST) eq "1"}]

# Slacks must agree to 0.1 ps beyond the offset of the reference registers
# (see below).
set rounding 0.1

# -----------------------------------------------------------------------------
# Text rules
# -----------------------------------------------------------------------------

# No source line and no absolute path, so that the file reads anywhere.
proc text_faults {file} {
    set faults {}
    set channel [open $file]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*#} $line]} {
            continue
        }
        if {[regexp {(^|[;\[\{])\s*source(\s|$)} $line]} {
            lappend faults "line $number sources a file"
        }
        if {[regexp {(^|[\s\{\["'])/[A-Za-z_]} $line]} {
            lappend faults "line $number names an absolute path"
        }
    }
    close $channel
    if {$number == 0} {
        lappend faults "the file is empty"
    }
    return $faults
}

# -----------------------------------------------------------------------------
# Timing table
# -----------------------------------------------------------------------------

proc write_table {file} {
    set channel [open $file w]
    foreach clock [all_clocks] {
        set sources {}
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
        puts $channel [list clock [get_name $clock] [value $clock period] \
                           [get_property $clock is_propagated] [lsort $sources]]
    }
    foreach port [get_ports *] {
        set row [list port [get_full_name $port]]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [value $port $property]
        }
        puts $channel $row
    }
    foreach pin [all_registers -data_pins] {
        puts $channel [list pin [get_full_name $pin] [value $pin slack_max] [value $pin slack_min]]
    }
    foreach side {max min} {
        puts $channel [list worst $side [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]]
    }
    close $channel
}

proc read_table {file} {
    set rows [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set rows [lrange $line 0 1] [lrange $line 2 end]
    }
    close $channel
    return $rows
}

# Every key on both sides, numbers within the tolerance and the rest equal
proc compare_tables {expected found} {
    global tolerance
    set faults {}
    set worst 0.0
    foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        if {![dict exists $found $key]} {
            lappend faults "$key missing from the handed-off SDC's timing"
            continue
        }
        if {![dict exists $expected $key]} {
            lappend faults "$key not in the project SDC's timing"
            continue
        }
        foreach want [dict get $expected $key] have [dict get $found $key] {
            if {[string is double -strict $want] && [string is double -strict $have]} {
                set difference [expr {abs($want - $have)}]
                set worst [expr {max($worst, $difference)}]
                if {$difference > $tolerance} {
                    lappend faults "$key: $have ps against $want ps"
                }
            } elseif {$want ne $have} {
                lappend faults "$key: $have against $want"
            }
        }
    }
    return [list $faults $worst [dict size $expected]]
}

# -----------------------------------------------------------------------------
# Layout at one corner
# -----------------------------------------------------------------------------

read_corner_liberty $corner
read_db $::env(DTE_ODB)
read_spef $::env(DTE_SPEF)
set ::clock_tree_built 1

if {$side eq "project"} {
    read_sdc constraints/$mode.sdc
    write_table $table
    puts "check_view_sdc: $mode at $corner with constraints/$mode.sdc written to [file tail $table]"
    exit 0
}

# -----------------------------------------------------------------------------
# Handed-off SDC
# -----------------------------------------------------------------------------

set sdc $::env(DTE_SDC)
set result 1

if {$selftest} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set sourced [file rootname $table].sourced.sdc
    set channel [open $sourced w]
    puts $channel "source [file normalize $sdc]"
    puts -nonewline $channel $text
    close $channel
    if {[llength [text_faults $sourced]] == 0} {
        puts "check_view_sdc: selftest FAIL, a source line was not caught"
        exit 1
    }

    # One input delay 20 ps longer
    set shifted [file rootname $table].shifted.sdc
    if {![regexp -indices {\nset_input_delay ([0-9.]+) -clock \[get_clocks \{core_clk\}\] -max} $text -> range]} {
        puts "check_view_sdc: selftest FAIL, no core_clk input delay to shift"
        exit 1
    }
    set delay [string range $text {*}$range]
    set text [string replace $text {*}$range [format %.4f [expr {$delay + 20.0}]]]
    set channel [open $shifted w]
    puts -nonewline $channel $text
    close $channel
    set sdc $shifted
}

set faults [text_faults $sdc]
foreach fault $faults {
    puts "FAIL text: $fault"
}
if {[llength $faults]} {
    set result 0
} else {
    puts "PASS text: no source line and no absolute path in [file tail $sdc]"
}

read_sdc $sdc

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------

# The handed-off SDC names one reference register of each clock for all
# corners, while sign-off picks the register nearest the mean at this
# corner alone. A budget moves by the difference of the two registers' clock
# arrivals, early or late, so that difference widens the tolerance.
source /opt/signoff/sdc.tcl

proc clock_arrivals {name clock} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key found corner edge
            if {$found eq $clock && $edge eq "rise"} {
                dict set arrivals $side [expr {$time * 1e12}]
            }
        }
    }
    if {[dict size $arrivals] != 2} {
        error "no early and late arrival of $clock at $name"
    }
    return $arrivals
}

set channel [open $sdc]
set pattern {-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
set references [dict create]
foreach {-> clock name} [regexp -all -inline -- $pattern [read $channel]] {
    dict set references $clock $name 1
}
close $channel

set tolerance $rounding
foreach clock [dict keys $references] {
    set chosen [lindex [at_mean_arrival $clock] end]
    set own [clock_arrivals [get_full_name $chosen] $clock]
    foreach name [dict keys [dict get $references $clock]] {
        set view [clock_arrivals $name $clock]
        set offset 0.0
        foreach side {min max} {
            set offset [expr {max($offset, abs([dict get $view $side] - [dict get $own $side]))}]
        }
        puts [format "check_view_sdc: %s reference %s, sign-off's %s at %s, offset %.3f ps" \
                  $clock $name [get_full_name $chosen] $corner $offset]
        set tolerance [expr {max($tolerance, $offset + $rounding)}]
    }
}
if {![dict size $references]} {
    puts "FAIL timing: no reference register in [file tail $sdc]"
    set result 0
}

set found [file rootname $table].view
write_table $found
lassign [compare_tables [read_table $table] [read_table $found]] faults worst count
foreach fault [lrange $faults 0 19] {
    puts "FAIL timing: $fault"
}
if {[llength $faults]} {
    puts "FAIL timing: [llength $faults] differences in $count rows at $corner"
    set result 0
} else {
    puts [format "PASS timing: %d rows at %s agree with constraints/%s.sdc to %.3f ps, largest difference %.3f ps" \
              $count $corner $mode $tolerance $worst]
}

if {$selftest} {
    if {$result} {
        puts "check_view_sdc: selftest FAIL, the shifted input delay was not caught"
        exit 1
    }
    puts "check_view_sdc: selftest PASS"
    exit 0
}
exit [expr {$result ? 0 : 1}]
