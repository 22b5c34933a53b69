# =============================================================================
# check_view_model.tcl
# Timing model against the block's own timing
# =============================================================================

source [file join [file dirname [info script]] .. flow view_common.tcl]

# DTE_SIDE=block times the layout at one corner and writes the slack at
# every port to DTE_TABLE. DTE_SIDE=model times the late and early Liberty
# models in a wrapper with the same constraints and compares. With
# DTE_SELFTEST=1 the model side reads copies in which the late
# clock-to-output at stream_valid and the early one at desc_ready are 20 ps
# longer, and must fail on exactly those two arcs' own analyses.

set side     $::env(DTE_SIDE)
set corner   $::env(DTE_CORNER)
set table    $::env(DTE_TABLE)
set work     [file dirname $table]
set selftest [expr {[info exists ::env(DTE_SELFTEST)] && $::env(DTE_SELFTEST) eq "1"}]

# A model arc may differ from the block's timing by 5 ps, less than the
# 8 ps hold uncertainty that the parent adds to every check on it.
set tolerance 5.0

# The reset inputs are bounded inside the block by set_max_delay
# -ignore_clock_latency, which no model arc can carry. The model gives their
# recovery and removal arcs instead, so they are left out and listed.
set unmodelled {core_rst_n fabric_rst_n}

# Arcs quoted in the report
set probes {stream_valid req_valid cpl_credit desc_ready ahb_hreadyout
            cpl_valid stream_ready desc_valid req_credit ahb_hsel}

# -----------------------------------------------------------------------------
# Constraints of the comparison
# -----------------------------------------------------------------------------

# The handed-off SDC without derates, uncertainty or driving cells, and with
# every port delay at zero against its clock at the port, so that each slack
# is the period less one arc of the model. write_timing_model sets the
# derates aside, so the model is compared with the block's nominal timing.
proc check_constraints {sdc output} {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -all {\\\n\s*} $text { } text
    set clocks [dict create]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(current_design|set_timing_derate|set_driving_cell|set_clock_uncertainty)\s} $line]} {
            continue
        }
        if {[regexp {^set_(input|output)_delay } $line]} {
            regsub {^(set_(input|output)_delay )[-0-9.]+} $line {\10.0} line
            regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
            if {![regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
                error "check_view_model: unread port delay: $line"
            }
            dict set clocks $port $clock
        }
        lappend lines $line
    }
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    return $clocks
}

proc write_table {file} {
    set channel [open $file w]
    foreach clock [all_clocks] {
        puts $channel [list clock [get_name $clock] [value $clock period]]
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    foreach port [get_ports *] {
        if {[get_full_name $port] in $sources || [get_property $port direction] ni {input output}} {
            continue
        }
        set row [list port [get_full_name $port] [get_property $port direction]]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend row [value $port $property]
        }
        puts $channel $row
    }
    close $channel
}

proc read_table {file} {
    set rows [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        dict set rows [lindex $line 1] [lrange $line 2 end]
    }
    close $channel
    return $rows
}

# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

set sdc   $work/check_$corner.sdc
if {$side eq "block"} {
    read_corner_liberty $corner
    read_db $::env(DTE_ODB)
    read_spef $::env(DTE_SPEF)
    set clocks [check_constraints $::env(DTE_SDC) $sdc]
    read_sdc $sdc
    write_table $table

    # Wrapper with one instance of the model, its ports named as the block's
    set directions [dict create]
    set bits [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
            dict set directions $bus $direction
            dict lappend bits $bus $bit
        } else {
            dict set directions $name $direction
        }
    }
    set channel [open $work/wrapper.v w]
    puts $channel "module dte_view_check ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        puts $channel "  $direction $range$name;"
    }
    set connections {}
    foreach name [dict keys $directions] {
        lappend connections ".$name\($name\)"
    }
    puts $channel "  dte u_dte ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    set channel [open $work/clocks_$corner.txt w]
    puts $channel $clocks
    close $channel
    puts "check_view_model: block at $corner written to [file tail $table]"
    exit 0
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# A planted fault: one clock-to-output rise table of a model 20 ps longer
proc plant {liberty port output} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$port\")" $text]
    set open  [string first {cell_rise(} $text $start]
    if {$start < 0 || $open < 0
        || ![regexp -start $open -indices {values\("([^"]+)"\)} $text -> range]} {
        puts "check_view_model: selftest FAIL, no clock-to-output table at $port"
        exit 1
    }
    set shifted {}
    foreach number [split [string range $text {*}$range] ,] {
        lappend shifted [format %.5f [expr {[string trim $number] + 20.0}]]
    }
    set text [string replace $text {*}$range [join $shifted ,]]
    set channel [open $output w]
    puts -nonewline $channel $text
    close $channel
    return $output
}

set late  $::env(DTE_LATE)
set early $::env(DTE_EARLY)
if {$selftest} {
    set late  [plant $late stream_valid $work/planted_${corner}_late.lib]
    set early [plant $early desc_ready $work/planted_${corner}_early.lib]
}

# The parent's reading: the late model for setup, the early one for hold
read_liberty -max $late
read_liberty -min $early
read_verilog $work/wrapper.v
link_design dte_view_check
read_sdc $sdc
set found $work/model_$corner.table
write_table $found

set expected [read_table $table]
set actual   [read_table $found]
set periods  [dict create]
dict for {name row} $expected {
    if {[llength $row] == 1} {
        dict set periods $name [lindex $row 0]
    }
}
set channel [open $work/clocks_$corner.txt]
set clocks [read $channel]
close $channel

set faults {}
set unread {}
set largest [dict create]
set worst 0.0
set worst_port {}
set count 0
dict for {name row} $expected {
    if {[llength $row] == 1} {
        continue
    }
    if {$name in $unmodelled} {
        continue
    }
    if {![dict exists $actual $name]} {
        lappend faults "$name has no pin in the model"
        continue
    }

    # An input that reaches no cell reads zero slack in the block and has
    # no arc in the model.
    if {[lrange $row 1 end] eq {0.000 0.000 0.000 0.000}
        && [lrange [dict get $actual $name] 1 end] eq {unconstrained unconstrained unconstrained unconstrained}} {
        lappend unread $name
        continue
    }
    incr count
    foreach want [lrange $row 1 end] have [lrange [dict get $actual $name] 1 end] kind {setup/rise setup/fall hold/rise hold/fall} {
        if {[string is double -strict $want] && [string is double -strict $have]} {
            set difference [expr {abs($want - $have)}]
            if {![dict exists $largest $kind] || $difference > [lindex [dict get $largest $kind] 0]} {
                dict set largest $kind [list $difference $name]
            }
            if {$difference > $worst} {
                set worst $difference
                set worst_port "$name $kind"
            }
            if {$difference > $tolerance} {
                lappend faults "$name $kind: model slack $have ps, block $want ps"
            }
        } elseif {$want ne $have} {
            lappend faults "$name $kind: model slack $have, block $want"
        }
    }
}

# Arcs from slacks: an output's setup slack is the period less its late
# clock-to-output and its hold slack is the early one; an input's setup
# slack is the period less its setup arc and its hold slack is minus its
# hold arc.
puts [format "%-14s %-6s %-22s %10s %10s" port corner "arc (rise)" block_ps model_ps]
foreach name $probes {
    if {![dict exists $expected $name] || ![dict exists $clocks $name]} {
        lappend faults "probe $name is not constrained"
        continue
    }
    set period [dict get $periods [dict get $clocks $name]]
    set block  [dict get $expected $name]
    set model  [dict get $actual $name]
    set timed  1
    foreach value [concat [lrange $block 1 end] [lrange $model 1 end]] {
        if {![string is double -strict $value]} {
            set timed 0
        }
    }
    if {!$timed} {
        lappend faults "probe $name is not timed on both sides"
        continue
    }
    if {[lindex $block 0] eq "output"} {
        set arcs [list "clock-to-output late" [expr {$period - [lindex $block 1]}] [expr {$period - [lindex $model 1]}] \
                       "clock-to-output early" [lindex $block 3] [lindex $model 3]]
    } else {
        set arcs [list "setup" [expr {$period - [lindex $block 1]}] [expr {$period - [lindex $model 1]}] \
                       "hold" [expr {-[lindex $block 3]}] [expr {-[lindex $model 3]}]]
    }
    foreach {label from_block from_model} $arcs {
        puts [format "%-14s %-6s %-22s %10.1f %10.1f" $name $corner $label $from_block $from_model]
    }
}

puts "left out: [join $unmodelled {, }] (bounded by set_max_delay in the block)"
puts "left out: [llength $unread] inputs that reach no cell and have no arc in the model"
foreach fault [lrange $faults 0 19] {
    puts "FAIL model: $fault"
}
foreach kind {setup/rise setup/fall hold/rise hold/fall} {
    if {[dict exists $largest $kind]} {
        lassign [dict get $largest $kind] difference port
        puts [format "largest %-10s difference %6.2f ps at %s" $kind $difference $port]
    }
}
set pass [expr {[llength $faults] == 0}]
if {$pass} {
    puts [format "PASS model: %d ports at %s within %.1f ps of the block, largest difference %.2f ps (%s)" \
              $count $corner $tolerance $worst $worst_port]
} else {
    puts "FAIL model: [llength $faults] differences over $tolerance ps in $count ports at $corner"
}

# Each planted arc must fail in its own analysis and leave the other alone,
# which also shows that each model is read for its own analysis.
if {$selftest} {
    set caught 1
    foreach {arc expected} {"stream_valid setup/rise" 1 "stream_valid hold/rise" 0
                            "desc_ready hold/rise" 1 "desc_ready setup/rise" 0} {
        set listed [expr {[lsearch -glob $faults "$arc:*"] >= 0}]
        if {$listed != $expected} {
            puts "check_view_model: selftest FAIL, $arc [expr {$expected ? {not caught} : {failed without a planted fault}}]"
            set caught 0
        }
    }
    if {!$caught} {
        exit 1
    }
    puts "check_view_model: selftest PASS"
    exit 0
}
exit [expr {$pass ? 0 : 1}]
