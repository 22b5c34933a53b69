# =============================================================================
# sram_clocks.tcl
# SRAM clock pins moved up the tree
# =============================================================================

# The tree clocks each SRAM with its neighbouring registers. Its inputs need
# 50 ps of hold at every corner, so each SRAM clock pin is moved
# DTE_CTS_SRAM_LEVELS buffers up the tree, ahead of the registers that write
# it. The 218 ps access time keeps the read data clear of hold at the
# registers it feeds.
set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_cts_sram_clocks.rpt w]
set moved  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf [$net getName]
        set levels 0
        while {$levels < $::env(DTE_CTS_SRAM_LEVELS)} {
            set above {}
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    set above [[[$driver getInst] findITerm A] getNet]
                }
            }
            if {$above eq "" || $above eq "NULL"} {
                break
            }
            set net $above
            incr levels
        }
        $iterm disconnect
        $iterm connect $net
        incr moved
        puts $report [format "%-20s %-5s %-36s -> %-36s %d levels up" \
                          [$inst getName] [[$iterm getMTerm] getName] $leaf [$net getName] $levels]
    }
}
close $report
puts "sram_clocks: $moved SRAM clock pins moved up the tree"
if {!$moved} {
    error "sram_clocks: no SRAM clock pin found on a clock net"
}
