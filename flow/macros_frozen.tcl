# =============================================================================
# macros_frozen.tcl
# Shrunk revision's macros at the base's places
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![env_var_exists_and_non_empty DTE_FROZEN_ODB] || ![file exists $::env(DTE_FROZEN_ODB)]} {
    error "macros_frozen: DTE_FROZEN_ODB does not name the base's database"
}
set frozen_db    [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(DTE_FROZEN_ODB)
set frozen_block [[$frozen_db getChip] getBlock]

# -----------------------------------------------------------------------------
# Macros by name
# -----------------------------------------------------------------------------

set core    [$block getCoreArea]
set placed  {}
set highest 0
foreach frozen_inst [$frozen_block getInsts] {
    if {![[$frozen_inst getMaster] isBlock]} {
        continue
    }
    set name   [$frozen_inst getName]
    set master [[$frozen_inst getMaster] getName]
    set inst   [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "macros_frozen: no $master named $name in this netlist"
    }
    $inst setOrient [$frozen_inst getOrient]
    $inst setLocation {*}[$frozen_inst getLocation]
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros_frozen: $name at the base's place is outside this core"
    }
    set highest [expr {max($highest, [$box yMax])}]
    lappend placed $inst
}

set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "macros_frozen: macros with no place in the base: $left"
}

# -----------------------------------------------------------------------------
# Placement blockages
# -----------------------------------------------------------------------------

# The base's soft blockages over the channel mouths lie in the band, which
# the strip leaves as it is, so each is copied with its kind and density.
set blockages 0
foreach frozen_blockage [$frozen_block getBlockages] {
    set box [$frozen_blockage getBBox]
    if {[$box yMax] > [$core yMax]} {
        error "macros_frozen: a base blockage reaches above this core"
    }
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$frozen_blockage isSoft]} {
        $blockage setSoft
    }
    $blockage setMaxDensity [$frozen_blockage getMaxDensity]
    incr blockages
}
odb::dbDatabase_destroy $frozen_db

# -----------------------------------------------------------------------------
# Rows above and channels between the top macros
# -----------------------------------------------------------------------------

# The rows above the top macro row are a third of the base's. The intake
# and the prefetcher's job registers that the base keeps there spill into
# the channels between the top macros, and their clock gate copies, each
# at the centre of registers on both sides of the macro row, are legalized
# into those channels. Global route then overflows at the top
# channels' mouths (run shrink-fp-2: 436 job flops and 93 gate copies in
# those channels, 195 over a capacity of 24 in one gcell). Soft blockages
# over those rows and over each channel between two top macros keep global
# placement out, so that this logic stays in the band, while repair and
# hold buffers can still be placed there. The north pins reach the band
# over the macros on M5 to M7. The channel west of the first column is
# left open for the west pins beside it.
set top_row {}
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box yMax] == $highest} {
        lappend top_row [list [$box xMin] $box]
    }
}
set top_row [lsort -integer -index 0 $top_row]

set north [odb::dbBlockage_create $block [$core xMin] $highest [[lindex $top_row end 1] xMax] [$core yMax]]
$north setSoft

set channels 0
foreach west [lrange $top_row 0 end-1] east [lrange $top_row 1 end] {
    set west_box [lindex $west 1]
    set east_box [lindex $east 1]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$east_box yMin] [$east_box xMin] [$east_box yMax]]
    $blockage setSoft
    incr channels
}

puts [format "macros_frozen: %d macros at the base's places, highest edge %.3f um, %.3f um below the core top, %d blockages, rows above and %d channels of the top row blocked" \
          [llength $placed] [expr {$highest / double($dbu)}] [expr {([$core yMax] - $highest) / double($dbu)}] $blockages $channels]
