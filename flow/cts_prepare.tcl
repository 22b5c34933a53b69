# =============================================================================
# cts_prepare.tcl
# Clock tree root buffer and SRAM clock pins
# =============================================================================

# ORFS sources hooks inside a procedure, so the list that the post-tree hook
# reads is global.
global sram_clock_pins

set_cts_config -root_buf $::env(DTE_CTS_ROOT_BUF)

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers that feed them, and every macro input would then
# need hold buffers. Their clock pins are taken off the clock nets here and
# joined to leaves of the register tree after it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set term [$block findBTerm [get_full_name $source]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            dict set clock_nets [[$term getNet] getName] [get_name $clock]
        }
    }
}

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $clock_nets [$net getName]]} {
            continue
        }
        lappend sram_clock_pins [list $iterm [dict get $clock_nets [$net getName]]]
        $iterm disconnect
    }
}
puts "cts_prepare: [llength $sram_clock_pins] SRAM clock pins taken off the clock nets"
if {![llength $sram_clock_pins]} {
    error "cts_prepare: no SRAM clock pin found on a clock net"
}
