# =============================================================================
# pdn_stacks.tcl
# M6 to M8 via stacks between the reserved M7 tracks
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set m6    [$tech findLayer M6]
set m7    [$tech findLayer M7]
set m8    [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]

# Each pad takes the M7 track just east of a reserved one, one in every ten
# reserved periods (1.92 um). Cuts stand 78 nm apart, since the deck's cut
# spacing is wider than the LEF's.
set pad_half  [expr {[$m7 getWidth] / 2}]
set cut_pitch [expr {round(0.078 * $dbu)}]
set edge      [expr {round(0.100 * $dbu)}]
set pad_x     {}
set track     0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$track % 30 == 1} {
        lappend pad_x $x
    }
    incr track
}

proc layer_boxes {net layer} {
    set boxes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set stacks 0
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set wire   [odb::dbSWire_create $net ROUTED]
    set lower  [layer_boxes $net $m6]
    foreach upper [layer_boxes $net $m8] {
        lassign $upper ux0 uy0 ux1 uy1
        foreach strap $lower {
            lassign $strap lx0 ly0 lx1 ly1
            set y0 [expr {max($ly0, $uy0)}]
            set y1 [expr {min($ly1, $uy1)}]
            set x0 [expr {max($lx0, $ux0) + $edge}]
            set x1 [expr {min($lx1, $ux1) - $edge}]
            if {$y1 - $y0 < 3 * $cut_pitch} {
                continue
            }
            set middle [expr {($y0 + $y1) / 2}]
            foreach x $pad_x {
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                odb::dbSBox_create $wire $m7 [expr {$x - $pad_half}] $y0 [expr {$x + $pad_half}] $y1 STRIPE
                foreach y [list [expr {$middle - $cut_pitch}] $middle [expr {$middle + $cut_pitch}]] {
                    odb::dbSBox_create $wire $via67 $x $y STRIPE
                    odb::dbSBox_create $wire $via78 $x $y STRIPE
                }
                incr stacks
            }
        }
    }
}
puts "pdn_stacks: $stacks M6 to M8 via stacks"
