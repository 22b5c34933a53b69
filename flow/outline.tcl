# =============================================================================
# outline.tcl
# Block outline from the synthesized cell area
# =============================================================================

# A fixed outline in the flow settings, as at RTL freeze, is kept.
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
    puts "outline: fixed at $::env(DIE_AREA), core $::env(CORE_AREA)"
    return
}

global dbu
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set utilization [expr {$::env(DTE_UTILIZATION) / 100.0}]
set aspect      $::env(DTE_ASPECT_RATIO)

# Core edges sit on the row grid and on the 0.108 um grid that site and M1
# pitch share. The margin keeps the M2 track pattern in step with the rows.
set row_height 0.27
set x_grid     0.108
set margin     1.08

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]

    # Scan insertion turns each DFFHQNxN into SDFHxN after the floorplan.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
        incr flops
    }
}

# -----------------------------------------------------------------------------
# Outline at the target utilization
# -----------------------------------------------------------------------------

# Well taps go into every row at both ends and about every 25 um, so their
# area follows the outline. Two passes settle it.
set tap_area [master_area [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]]
set taps     0
for {set pass 0} {$pass < 2} {incr pass} {
    set total  [expr {$cell_area + $scan_area + $taps * $tap_area + $macro_area}]
    set width  [expr {sqrt($total / $utilization * $aspect)}]
    set height [expr {$width / $aspect}]
    set width  [expr {ceil($width / $x_grid) * $x_grid}]
    set height [expr {ceil($height / $row_height) * $row_height}]
    set taps   [expr {round($height / $row_height) * (2 + ceil($width / 25.0))}]
}
set total [expr {$cell_area + $scan_area + $taps * $tap_area + $macro_area}]

puts [format "outline: cells %.0f um2, scan %.0f um2 (%d flops), taps %.0f um2, macros %.0f um2" \
          $cell_area $scan_area $flops [expr {$taps * $tap_area}] $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%" \
          $width $height [expr {100.0 * $total / ($width * $height)}]]

set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x $die_y]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $width}] [expr {$margin + $height}]]
