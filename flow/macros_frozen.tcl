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

puts [format "macros_frozen: %d macros at the base's places, highest edge %.3f um, %.3f um below the core top, %d blockages" \
          [llength $placed] [expr {$highest / double($dbu)}] [expr {([$core yMax] - $highest) / double($dbu)}] $blockages]
