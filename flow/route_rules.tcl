# =============================================================================
# route_rules.tcl
# Clock rule ahead of detailed routing
# =============================================================================

# The double-width clock rule of global_route.tcl on every clock net cost
# the detailed router's first pass 2.5 times the CPU time of run route-4
# and 65,113 violations against 41,450, among them 11,960 non-rectangular
# shapes on M4 and M5 where wide leaf wires meet the vias down to the
# registers (run route-8, stopped). The leaf nets, short and dense with
# pins, are routed as ordinary nets. The trunk nets, which feed only tree
# buffers and run far, keep the rule.
set block   [ord::get_db_block]
set leaves  0
set trunks  0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
            set sink 1
            break
        }
    }
    if {$sink} {
        $net setNonDefaultRule NULL
        incr leaves
    } else {
        incr trunks
    }
}
puts "route_rules: clock rule taken off $leaves leaf nets, kept on $trunks trunk nets"

# The kit's width tables allow M4 and M5 a wire of 0.024 um or of 0.120 um
# and up, and M6 and M7 one of 0.032 um or of 0.160 um and up, so a double
# width is no legal width on any of them. On M4 and M5 it met every via in
# a non-rectangular shape, which the router never cleared: after its second
# pass 6,044 of 10,849 violations were of that kind on the trunk nets alone
# (run route-9, stopped). The rule keeps double spacing at each layer's own
# width.
set rule [$block findNonDefaultRule clock_2w2s]
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    [$rule getLayerRule $layer] setWidth [$layer getWidth]
}
