# =============================================================================
# views.tcl
# Late and early timing models of one corner
# =============================================================================

source [file join [file dirname [info script]] view_common.tcl]

# Only this corner's Liberty is loaded, so the models take no delay from
# another corner, and the SDC has no set_driving_cell, so no arc counts the
# port driver.

set corner $::env(DTE_CORNER)
set spef   $::env(DTE_SPEF)

read_corner_liberty $corner
read_db $::env(DTE_ODB)
read_sdc $::env(DTE_SDC)
read_spef $spef

# -----------------------------------------------------------------------------
# Model frame
# -----------------------------------------------------------------------------

# write_timing_model gives the pins, the setup and hold arcs of the inputs
# and the clock tree arcs. Its clock-to-output tables are replaced below.
set frame $::env(DTE_LATE).frame
write_timing_model -library_name $::env(DTE_LIBRARY)_late -cell_name dte $frame

set channel [open $frame]
set lines [split [read $channel] \n]
close $channel

# Outputs with a clock-to-output arc, and their pin capacitance
set outputs [dict create]
set capacitances [dict create]
set pin {}
set edges 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set edges 0
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+);} $line -> capacitance]} {
        dict set capacitances $pin $capacitance
    } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge;} $line]} {
        if {[incr edges] > 1} {
            error "views: $pin has a clock-to-output arc from more than one clock"
        }
        dict set outputs $pin [dict get $capacitances $pin]
    }
}
if {[dict size $outputs] == 0} {
    error "views: no clock-to-output arc in [file tail $frame]"
}

# -----------------------------------------------------------------------------
# Clock-to-output at each load
# -----------------------------------------------------------------------------

# write_timing_model takes the late arrival for both analyses and applies
# the load at the driving cell. The tables are therefore filled from the
# block's own late and early arrival and slew at the port, with each
# external load placed at the port in turn. The derates are removed, as the
# model sets them aside for its other arcs.
unset_timing_derate
set loads {0 2 4 8 16 32 64}
set measured [dict create]
foreach load $loads {
    set_load -pin_load $load [all_outputs]

    # OpenSTA keeps a net's reduced parasitics when a port load changes, so
    # the SPEF is read again to make the new load count behind the wire.
    read_spef $spef

    foreach port_object [all_outputs] {
        set port [get_full_name $port_object]
        if {![dict exists $outputs $port]} {
            continue
        }
        set pin [sta::get_port_pin $port_object]
        foreach analysis {max min} {
            foreach edge {rise fall} {
                foreach quantity {arrival slew} {
                    set result [get_property $pin ${quantity}_${analysis}_$edge]
                    if {![string is double -strict $result] || abs($result) > 1e20} {
                        error "views: no $analysis $quantity for a $edge at $port with $load fF"
                    }
                    dict lappend measured [list $port $analysis $quantity $edge] [format %.5f $result]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Late and early models
# -----------------------------------------------------------------------------

proc write_model {file library lines outputs loads measured analysis} {
    set tables {cell_rise {arrival rise} rise_transition {slew rise}
                cell_fall {arrival fall} fall_transition {slew fall}}
    set channel [open $file w]
    set pin {}
    set inside 0
    set table {}
    foreach line $lines {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set inside 0
        } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge;} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*(\w+)\((\w+)\)} $line -> table template]} {
            if {![dict exists $tables $table] || $template eq "scalar"} {
                error "views: unexpected $table($template) at $pin"
            }
        } elseif {$inside && [regexp {^(\s*)index_1\(} $line -> indent]} {
            set axis {}
            foreach load $loads {
                lappend axis [format %.5f [expr {[dict get $outputs $pin] + $load}]]
            }
            set line "${indent}index_1(\"[join $axis {, }]\");"
        } elseif {$inside && [regexp {^(\s*)values\(} $line -> indent]} {
            lassign [dict get $tables $table] quantity edge
            set values [dict get $measured [list $pin $analysis $quantity $edge]]
            set line "${indent}values(\"[join $values ,]\");"
        }
        puts $channel $line
    }
    close $channel
}

write_model $::env(DTE_LATE)  $::env(DTE_LIBRARY)_late  $lines $outputs $loads $measured max
write_model $::env(DTE_EARLY) $::env(DTE_LIBRARY)_early $lines $outputs $loads $measured min
file delete $frame
puts "views: $corner late and early models written to [file tail $::env(DTE_LATE)] and [file tail $::env(DTE_EARLY)], [dict size $outputs] outputs at [llength $loads] loads"
