# =============================================================================
# check_vt.tcl
# Share of SLVT cells in a placed or routed database
# =============================================================================

# Run as: DTE_ODB=6_final.odb openroad -exit scripts/check_vt.tcl
# With DTE_SELFTEST=1, LVT cells are swapped for their SLVT twins in memory
# until the share is one point over the limit, and the check must then fail.

set slvt_limit 35.0

if {![info exists ::env(DTE_ODB)] || ![file exists $::env(DTE_ODB)]} {
    puts "FAIL setup: DTE_ODB does not name a database"
    exit 1
}
read_db $::env(DTE_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Fill, well taps and decaps are left out. Every other standard cell must
# carry one of the kit's flavour suffixes.
proc count_flavours {} {
    global block
    set counts [dict create L 0 SL 0 R 0]
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
            lappend unknown $name
            continue
        }
        dict incr counts $flavour
    }
    return [list $counts [lsort -unique $unknown]]
}

proc check {} {
    global slvt_limit
    lassign [count_flavours] counts unknown
    set total [tcl::mathop::+ {*}[dict values $counts]]
    if {$total == 0 || [llength $unknown]} {
        puts "FAIL slvt_share: not measured ($total cells, flavour unknown for [join [lrange $unknown 0 4] { }])"
        return 0
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set pass  [expr {$share <= $slvt_limit}]
    puts [format "%s slvt_share: %.1f%% SLVT of %d cells (at most %.0f%%), LVT %d, SLVT %d, RVT %d" \
              [expr {$pass ? "PASS" : "FAIL"}] $share $total $slvt_limit \
              [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
    return $pass
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

if {![info exists ::env(DTE_SELFTEST)]} {
    exit [expr {[check] ? 0 : 1}]
}

# Just enough cells are swapped to put the share one point over the limit.
lassign [count_flavours] counts unknown
set total  [tcl::mathop::+ {*}[dict values $counts]]
set needed [expr {int(ceil(($slvt_limit + 1.0) / 100.0 * $total)) - [dict get $counts SL]}]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    if {$swapped >= $needed} {
        break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
        continue
    }
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "selftest: $swapped LVT cells swapped for SLVT"
if {[check]} {
    puts "check_vt selftest: FAIL (the planted fault passed)"
    exit 1
}
puts "check_vt selftest: PASS (the planted fault failed)"
exit 0
