# =============================================================================
# flow.sdc
# Flow constraints, functional mode with scan_en free
# =============================================================================

# Times in ps, as in the mode constraints.

# The flow reads a copy of this file from its results folder, so the mode
# constraints are found beside SDC_FILE while that is set.
if {[info exists ::env(SDC_FILE)]} {
    source [file join [file dirname $::env(SDC_FILE)] func.sdc]
} else {
    source [file join [file dirname [info script]] func.sdc]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# Repair skips a net held by case analysis, so the flow frees scan_en and
# repairs its tree for slew and capacitance like any other net. It gets no
# input delay, so no path from it is timed here: func holds it by case
# analysis, shift times it against a 5.0 ns period with wide margins, and
# the flow needs its slews alone (run grt-8: with a zero delay from the
# mean core arrival, the setup repair worked on 217 fabric SE pins through
# the core-to-fabric bound).
unset_case_analysis [get_ports scan_en]
