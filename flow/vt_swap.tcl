# =============================================================================
# vt_swap.tcl
# Threshold-voltage swaps on the routed database, timed on its extraction
# =============================================================================

# A cell of the LVT library and its SLVT twin have the same outline, pins
# and obstructions on every routing layer; their LEF macros differ only in
# the threshold-voltage implant layers. A swap between them therefore needs
# no placement or routing, only a new final report and GDS. This step makes
# such swaps alone, on the routed database with its extracted parasitics,
# in one mode's constraints at the slow, typical and fast corners:
#
#   1. setup: each endpoint below DTE_VT_SETUP_MARGIN at any corner has the
#      LVT cells of its worst data path, launch register included and hold
#      buffers left out, swapped one at a time, the slowest first, until it
#      reaches the margin;
#   2. hold: each endpoint below DTE_VT_HOLD_MARGIN has its capture
#      register, then the cells of its capture clock from the register up,
#      swapped, so that its clock edge comes earlier;
#   3. clock slew: each register clock pin slower than DTE_VT_CLOCK_SLEW at
#      the worst corner has the driver of its net swapped where all of that
#      net's loads are clock pins, kept only if the pin then meets the limit;
#   4. data slew: each pin over the libraries' maximum transition at any
#      corner has its driver swapped, kept only if the pin then has a slew
#      of DTE_VT_SLEW at most.
#
# A swap is kept only if its own endpoint or pin improves and it makes no
# endpoint newly miss setup or hold, and no clock pin newly slower than the
# limit, at any corner; otherwise it is undone. The step then writes the
# database, a report of each swap and the slack before and after.
#
# Environment: DTE_VT_ODB, DTE_VT_SPEF (read for each corner, as the final
# report does), DTE_VT_MODE (func or shift), DTE_VT_OUT, DTE_VT_REPORT and
# the margins above. Run from the project's root.

set kit $::env(FLOW_HOME)/platforms/asap7
set corners {ss tt ff}
set mode $::env(DTE_VT_MODE)
set setup_margin [expr {$::env(DTE_VT_SETUP_MARGIN) * 1e-12}]
set hold_margin  [expr {$::env(DTE_VT_HOLD_MARGIN) * 1e-12}]
set slew_limit   [expr {$::env(DTE_VT_CLOCK_SLEW) * 1e-12}]
set data_slew    [expr {$::env(DTE_VT_SLEW) * 1e-12}]

define_corners {*}$corners
foreach corner $corners {
    set code [string toupper $corner]
    set files [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_${code}_nldm_2*.lib*]
    if {[llength $files] != 10} {
        error "vt_swap: [llength $files] cell libraries at $code, 10 expected"
    }
    foreach file $files {
        read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_64x256.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(DTE_VT_ODB)
foreach corner $corners {
    read_spef -corner $corner $::env(DTE_VT_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set block [ord::get_db_block]
set report [open $::env(DTE_VT_REPORT) w]
proc say {text} {
    puts $::report $text
    puts "vt_swap: $text"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst slack of each side over the corners, and the endpoints below zero
proc side_state {side} {
    set worst 1.0
    foreach corner $::corners {
        set worst [expr {min($worst, [sta::worst_slack_scene $corner $side])}]
    }
    set misses [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max -1e-15]]
    return [list $worst $misses]
}

# Register clock pins slower than the limit, by name
proc slow_clock_pins {} {
    set slow [dict create]
    foreach pin [get_pins */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew > $::slew_limit * 1e12} {
            dict set slow [get_full_name $pin] [expr {$slew * 1e-12}]
        }
    }
    return $slow
}

# Pins over the libraries' maximum transition at any corner, by name
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
            dict set pins $pin $slew
        } elseif {[regexp {VIOLATED} $line]} {
            error "vt_swap: unread slew line: $line"
        }
    }
    return $pins
}

proc state {} {
    return [list [side_state max] [side_state min] \
                [expr {[dict size [slow_clock_pins]] + [dict size [slew_violators]]}]]
}

proc describe {label state} {
    lassign $state setup hold slow
    say [format "%-7s setup %7s ps (%d below 0)  hold %7s ps (%d below 0)  clock pins over %.0f ps and pins over the maximum transition: %d" \
             $label [ps [lindex $setup 0]] [lindex $setup 1] [ps [lindex $hold 0]] [lindex $hold 1] \
             [expr {$::slew_limit * 1e12}] $slow]
}

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

# The SLVT twin of an LVT cell, or nothing
proc twin {inst} {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
        return {}
    }
    set cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
    if {$cell eq ""} {
        return {}
    }
    return [get_name [lindex $cell 0]]
}

# Slack of one endpoint pin on one side, worst over the corners
proc pin_slack {pin side} {
    set path [find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {$path eq ""} {
        return 1.0
    }
    return [[lindex $path 0] slack]
}

set swaps {}
set rejected 0

# A slack is shown in ps; a pin's slew test as within or over the limit
proc measure_text {value} {
    if {$value == 0 || $value == 1} {
        return [expr {$value ? "within limit" : "over limit"}]
    }
    return "[ps $value] ps"
}

# Swaps one instance and keeps the swap if the measure improves and nothing
# else newly misses; returns 1 if kept.
proc try_swap {inst measure} {
    set name [get_full_name $inst]
    set from [get_property $inst ref_name]
    set to   [twin $inst]
    if {$to eq "" || [dict exists $::tried $name]} {
        return 0
    }
    dict set ::tried $name 1
    set before_value [uplevel 1 $measure]
    set before [state]
    replace_cell $inst $to
    set after_value [uplevel 1 $measure]
    set after [state]
    lassign $before b_setup b_hold b_slow
    lassign $after a_setup a_hold a_slow
    set worse 0
    if {[lindex $a_setup 1] > [lindex $b_setup 1] || [lindex $a_hold 1] > [lindex $b_hold 1]
        || $a_slow > $b_slow} {
        set worse 1
    }
    # No side's worst may fall below its margin where it was above it
    foreach b [list [lindex $b_setup 0] [lindex $b_hold 0]] a [list [lindex $a_setup 0] [lindex $a_hold 0]] \
            margin [list $::setup_margin $::hold_margin] {
        if {$a < $b && $a < $margin} {
            set worse 1
        }
    }
    if {$after_value <= $before_value || $worse} {
        replace_cell $inst $from
        incr ::rejected
        return 0
    }
    lappend ::swaps [list $name $from $to $before_value $after_value]
    say [format "swap %s %s -> %s: %s -> %s" $name $from $to [measure_text $before_value] [measure_text $after_value]]
    return 1
}
set tried [dict create]

# A path as names: its endpoint and its pins from the endpoint back to the
# clock source. Path objects do not outlive the next timing query, so each
# is read into names at once.
proc path_names {path_end} {
    return [list [get_full_name [[$path_end vertex] pin]] \
                [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
}

proc found_paths {side slack_max} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $slack_max] {
        lappend paths [path_names $path_end]
    }
    return $paths
}

# Cells of a path from its endpoint back to the launch register's output,
# the register included, with the arc delay through each at the worst
# corner (the arrival difference between its pins on the path), slowest
# first
proc data_cells {pin_names} {
    set cells {}
    set delays [dict create]
    set output_arrival {}
    set output_inst {}
    foreach name $pin_names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            break
        }
        set inst [get_full_name [$pin instance]]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set output [expr {[get_property $pin direction] eq "output"}]
        if {$output} {
            set output_inst $inst
            set output_arrival $arrival
            if {[lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
            if {[regexp {^(SDF|DFF|ICG|fake)} [get_property [$pin instance] ref_name]]} {
                break
            }
        } elseif {$inst eq $output_inst && $output_arrival ne ""} {
            dict set delays $inst [expr {$output_arrival - $arrival}]
        }
    }
    set ranked {}
    foreach inst $cells {
        if {[regexp {^HB} [get_property [get_cells $inst] ref_name]]} continue
        lappend ranked [list $inst [expr {[dict exists $delays $inst] ? [dict get $delays $inst] : 0.0}]]
    }
    return [lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}]
}

# Clock cells that drive a register's clock pin, from the register up
proc clock_cells {pin} {
    set cells {}
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set inst [[lindex $driver 0] instance]
        lappend cells $inst
        set input [get_pins -quiet -of_objects $inst -filter "direction == input"]
        set next {}
        foreach candidate $input {
            if {[get_property $candidate lib_pin_name] in {A CLK}} {
                set next $candidate
            }
        }
        if {$next eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $next]
    }
    return $cells
}

describe before [state]

# 1. Setup
set passes 0
while {$passes < 20} {
    incr passes
    set progress 0
    foreach item [found_paths max [expr {$setup_margin - 1e-15}]] {
        lassign $item endpoint pin_names
        foreach name [data_cells $pin_names] {
            if {[pin_slack [get_pins $endpoint] max] >= $setup_margin} {
                break
            }
            incr progress [try_swap [get_cells $name] [list pin_slack [get_pins $endpoint] max]]
        }
    }
    if {!$progress} {
        break
    }
}

# 2. Hold
foreach item [found_paths min [expr {$hold_margin - 1e-15}]] {
    set endpoint [lindex $item 0]
    set register [[get_pins $endpoint] instance]
    set names [list [get_full_name $register]]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin ne ""} {
        lappend names {*}[lmap inst [clock_cells $clock_pin] {get_full_name $inst}]
    }
    foreach name $names {
        if {[pin_slack [get_pins $endpoint] min] >= $hold_margin} {
            break
        }
        try_swap [get_cells $name] [list pin_slack [get_pins $endpoint] min]
    }
}

# 3. Clock slew
# A swap here counts only if it brings the pin within the limit: a clock
# edge moved for a pin that stays slow gains nothing.
proc pin_within_limit {name} {
    return [expr {[get_property [get_pins $name] slew_max] <= $::slew_limit * 1e12}]
}
# Only a leaf driver, whose loads are all clock pins, is swapped: a swap
# higher in the tree would move the edge of many registers for one pin.
dict for {name slew} [slow_clock_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set leaf 1
    foreach load $loads {
        if {[get_property $load lib_pin_name] ne "CLK"} {
            set leaf 0
        }
    }
    if {$driver ne "" && $leaf} {
        try_swap [[lindex $driver 0] instance] [list pin_within_limit $name]
    }
}
# 4. Data slew: each pin over the libraries' maximum transition has its
# driver swapped, kept only if the pin then meets DTE_VT_SLEW.
proc pin_within_slew {name} {
    return [expr {[get_property [get_pins $name] slew_max] <= $::data_slew * 1e12}]
}
dict for {name slew} [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne ""} {
        try_swap [[lindex $driver 0] instance] [list pin_within_slew $name]
    }
}
foreach name [dict keys [slew_violators]] {
    say [format "pin over the maximum transition: %s %s ps" $name [get_property [get_pins $name] slew_max]]
}
foreach name [dict keys [slow_clock_pins]] {
    say [format "clock pin over the limit: %s %s ps" $name [get_property [get_pins $name] slew_max]]
}

describe after [state]
say "[llength $swaps] swaps kept, $rejected undone"
close $report

# The swaps change masters alone; the database keeps every place and wire.
write_db $::env(DTE_VT_OUT)
