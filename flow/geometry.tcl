# =============================================================================
# geometry.tcl
# Floorplan dimensions shared by the pin and macro scripts
# =============================================================================

# ORFS sources hooks inside a procedure, so the names that procedures here
# and in the other floorplan scripts share are declared global.
global block dbu core_lx core_ly row_height site_width channel column_pitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# -----------------------------------------------------------------------------
# North strip
# -----------------------------------------------------------------------------

# The second revision cedes 72 rows at the top of the core, the twelfth of
# its height rounded up to the rows that take it to 48%. No macro and no
# west or east pin comes within 8 um of it.
set strip_depth [expr {72 * $row_height}]
set keepout_top [expr {$core_uy - $strip_depth - 8.0}]

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

set ram_master  [[ord::get_db] findMaster fakeram7_64x256]
set ram_w       [expr {[$ram_master getWidth] / double($dbu)}]
set ram_h       [expr {[$ram_master getHeight] / double($dbu)}]
set meta_master [[ord::get_db] findMaster fakeregfile_128x64]
set meta_w      [expr {[$meta_master getWidth] / double($dbu)}]
set meta_h      [expr {[$meta_master getHeight] / double($dbu)}]

# Every fakeram pin is on the west edge, so each column keeps its channel
# there for the pin escape and the hold buffers.
set channel      16.2
set column_pitch [expr {$ram_w + $channel}]
set columns      5
proc column_x {index} {
    global core_lx channel column_pitch site_width
    set x [expr {$core_lx + $channel + $index * $column_pitch}]
    return [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
}

# A macro origin on a multiple of 48 nm puts its M4 pins on M4 tracks, and a
# row boundary keeps the rows beside it whole.
proc on_row_and_track {y} {
    return [expr {abs($y / 0.048 - round($y / 0.048)) < 1e-6}]
}
proc row_below {y} {
    global core_ly row_height
    set row [expr {floor(($y - $core_ly) / $row_height + 1e-6)}]
    while {![on_row_and_track [expr {$core_ly + $row * $row_height}]]} {
        set row [expr {$row - 1}]
    }
    return [expr {$core_ly + $row * $row_height}]
}

set bottom_row_y $core_ly
set top_row_y    [row_below [expr {$keepout_top - $ram_h}]]
set band_bottom  [expr {$bottom_row_y + $ram_h}]
set band_top     $top_row_y

# The metadata regfile stands at the east end of the band beside the stream
# output registers.
set east_gap 12.0
set meta_x   [expr {$core_lx + round(($core_ux - $east_gap - $meta_w - $core_lx) / $site_width) * $site_width}]
set meta_y   [row_below [expr {($band_bottom + $band_top - $meta_h) / 2.0}]]
