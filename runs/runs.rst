========
Run list
========

1 Run table
===========

Every run that decided something is listed below with the stage it reached.
Timing is core_clk at the SS corner (setup) and the FF corner (hold), with the
parasitics of the stage. Area is the standard-cell area without taps; the
macros add 15,842 um2. A dash means the figure does not exist at that stage.
The layout runs from place-4 to signoff-w1 are of the frozen RTL of commit
ede7b5a, those from place-6 to eco-4 of the RTL of commit c4e6586, those
from place-7 to route-7 of the RTL of commit eb83071, those from synth-8
to signoff-s19 of the RTL of commit a67d4f7, those from grt-20 to
signoff-s21 of the RTL of commit f229867, and those from route-22 on of
the RTL of commit 2feab6e (Cosenza-DTE Changes after RTL Freeze, section
1).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - a83c63a
     - synthesis, MERGE_SOURCES 2 and 1
     - -
     - -
     - -
     - -
     - -
     - 12,767 / 11,988
     - synth-1
   * - place-1
     - a83c63a
     - detailed placement
     - -282.5
     - -437.1
     - -14.1
     - -
     - -
     - 15,230
     - place-1
   * - cts-1
     - a83c63a (40 scan ports)
     - clock tree and repair
     - -150
     - -51.7
     - -101
     - -
     - -
     - not recorded
     - cts-1
   * - grt-1
     - a83c63a (40 scan ports)
     - global route with repair
     - -156.6
     - -25.9
     - -118.5
     - 0
     - -
     - not recorded
     - cts-1
   * - place-2
     - 43ada33
     - detailed placement
     - -48.4
     - -6.68
     - not run
     - -
     - -
     - 16,513
     - place-2
   * - place-3
     - 906b831
     - detailed placement
     - -66.0
     - -0.134
     - not run
     - -
     - -
     - 16,242
     - place-3
   * - place-4
     - ede7b5a
     - detailed placement
     - +8.25
     - 0
     - -16.7 (ideal clocks)
     - -
     - -
     - 16,188
     - place-3
   * - cts-2
     - ede7b5a
     - clock tree and repair, stopped in the hold pass
     - -99.4
     - -3.13
     - -175.6
     - -
     - -
     - not recorded
     - cts-2
   * - cts-x
     - ede7b5a
     - six trees in scratch sessions, no repair
     - not repaired
     - -
     - -74.1 to -156.4
     - -
     - -
     - not recorded
     - cts-3
   * - cts-3
     - ede7b5a
     - clock tree and repair
     - -100.5
     - -4.61
     - -32.6
     - -
     - -
     - not recorded
     - cts-3
   * - grt-2
     - ede7b5a
     - global route, stopped in the extra iterations
     - -
     - -
     - -
     - 67 gcells
     - -
     - -
     - grt-3
   * - grt-3
     - ede7b5a
     - global route with repair
     - -108.1
     - -1.79
     - met (10 ps margin)
     - 0
     - -
     - not recorded
     - grt-3
   * - route-1
     - ede7b5a
     - detailed route, five passes
     - -
     - -
     - -
     - -
     - 0 (router's count)
     - -
     - route-1
   * - final-1
     - ede7b5a
     - extraction, final report, GDS
     - -54.3
     - -1.45
     - -3.4
     - -
     - -
     - 18,975 (sign-off's cell area)
     - signoff-b1
   * - signoff-b1
     - ede7b5a
     - sign-off groups on the routed base layout
     - -48.9
     - -1.34
     - -3.4
     - -
     - pass (159 windows)
     - -
     - signoff-b1
   * - eco-1
     - ede7b5a (scripts d4dc8b1)
     - ECO repair, stopped in detailed routing
     - -49.9 (repair estimate)
     - -
     - met (10 ps margin, estimate)
     - -
     - not finished
     - -
     - eco-1
   * - signoff-w1
     - ede7b5a (d4dc8b1)
     - whole sign-off of the routed base layout, recorded
     - -48.9
     - -1.34
     - -3.4
     - -
     - pass (159 windows)
     - 18,975
     - signoff-w1
   * - place-6
     - 838c27e (RTL c4e6586)
     - detailed placement
     - -6.5
     - -0.007
     - -16.8 (ideal clocks)
     - -
     - -
     - 16,372
     - grt-6
   * - cts-6
     - 838c27e (RTL c4e6586)
     - clock tree, gate delay chains and repair
     - -23.0
     - -0.044
     - -29.9
     - -
     - -
     - not recorded
     - grt-6
   * - grt-6
     - 838c27e (RTL c4e6586)
     - global route with repair
     - -21.9 (estimate)
     - -0.072
     - met (10 ps margin, estimate)
     - 0
     - -
     - 19,261
     - grt-6
   * - route-2
     - 838c27e (RTL c4e6586)
     - detailed route, eight passes
     - -
     - -
     - -
     - -
     - 0 (router's count)
     - -
     - route-2
   * - final-2
     - 838c27e (RTL c4e6586)
     - extraction, final report, GDS
     - -25.0
     - -0.19
     - -3.8
     - -
     - -
     - 19,261
     - final-2
   * - signoff-w2
     - 290c81c (RTL c4e6586, layout 838c27e)
     - whole sign-off of the routed layout, recorded
     - -25.0
     - -0.19
     - -3.8
     - -
     - pass (159 windows)
     - 19,003
     - signoff-w2
   * - eco-2
     - c0d98b9 (RTL c4e6586, layout 838c27e)
     - ECO repair, stopped in detailed routing
     - -2.5 (repair estimate)
     - -
     - met (10 ps margin, estimate)
     - -
     - not finished
     - -
     - eco-2
   * - eco-3
     - 9a7b6ac (RTL c4e6586, layout 838c27e)
     - ECO repair, detailed route from the guides, final report, GDS
     - -36.6
     - -0.22
     - -8.9
     - -
     - 0 (router's count)
     - 19,108
     - eco-3
   * - signoff-w4
     - cade016 (RTL c4e6586, layout of eco-3)
     - whole sign-off of the ECO layout, recorded, with the layout checks
     - -36.6
     - -0.22
     - -8.9
     - -
     - pass (159 windows)
     - 19,108
     - signoff-w4
   * - eco-4
     - 99772e6 (RTL c4e6586, layout 838c27e)
     - ECO repair with wire load on the edited nets; routing stopped when the machine was shut down
     - met (repair estimate)
     - -
     - met (repair estimate)
     - -
     - not finished
     - -
     - eco-4
   * - place-7
     - 2379462 (RTL eb83071)
     - detailed placement, from an empty build folder
     - -3.65
     - -0.005
     - not run
     - -
     - -
     - 32,426 with the macros
     - grt-7
   * - cts-7
     - 2379462 (RTL eb83071)
     - clock tree, port-register alignment, clock-net splits, repair
     - -5.4
     - -0.008
     - -39.3
     - -
     - -
     - 33,656 with the macros
     - grt-7
   * - grt-7
     - 2379462 (RTL eb83071)
     - global route with repair
     - -4.68
     - -0.008
     - met (estimate)
     - 0
     - -
     - 35,249 with the macros
     - grt-7
   * - route-3
     - 46a5308 (RTL eb83071, flow 2379462)
     - detailed route, 7 passes, 2 h 39 min at 12 threads
     - -
     - -
     - -
     - -
     - 0 (router's count)
     - -
     - route-3
   * - final-3
     - 46a5308 (RTL eb83071, flow 2379462)
     - fill, final report, GDS
     - -50.6
     - -0.35
     - -1.4
     - -
     - 0 (router's count)
     - 19,149
     - route-3
   * - signoff-w5
     - 46a5308 (RTL eb83071, layout of route-3)
     - whole sign-off of the routed base layout, recorded, with the layout checks
     - -50.6
     - -0.35
     - -5.1 (SS)
     - -
     - pass (159 windows)
     - 19,149
     - signoff-w5
   * - eco-5
     - b71a702 (RTL eb83071, layout of route-3)
     - ECO repair only; its detailed route not started
     - met (repair estimate)
     - -
     - met (repair estimate)
     - -
     - not routed
     - -
     - eco-5
   * - eco-6
     - e2b3ad4 (RTL eb83071, layout of route-3)
     - ECO repair with the late register moved and scan-enable nets split; routed in signoff-w6
     - met (repair estimate)
     - -
     - met (repair estimate)
     - -
     - -
     - -
     - eco-6
   * - route-4 / final-4
     - e2b3ad4 (RTL eb83071, repair of eco-6)
     - ECO detailed route (6 passes, 3 h 04 min), fill, final report, GDS
     - met (flow's extraction, 20.0 ps)
     - 0
     - met (flow's extraction)
     - -
     - 0 (router's count)
     - 19,273
     - route-4
   * - signoff-w6
     - e2b3ad4 (RTL eb83071, layout of route-4)
     - whole sign-off of the ECO layout from one ``make signoff``, recorded, with the views and layout checks
     - -6.1
     - -0.02
     - -15.9 (FF)
     - -
     - pass (159 windows)
     - 19,273
     - signoff-w6
   * - synth-fill
     - a67d4f7
     - synthesis alone, fill-level copies counted
     - -
     - -
     - -
     - -
     - -
     - 13,733.8
     - synth-fill
   * - shrink-fp-1
     - 41d3f53 (RTL eb83071, synthesis of synth-7)
     - shrunk revision ``dte_shrink`` at 4 threads, pins and macros from the ECO layout; global route failed with congestion
     - -14.7 (tree stage)
     - -0.02 (tree stage)
     - -51.9 (FF, tree stage)
     - 7
     - -
     - 16,095 (global placement)
     - shrink-fp-1
   * - place-8
     - da9b067 (RTL eb83071), with a first flow SDC (grt-8, section 3)
     - detailed placement, scan enable tree by location, channel mouths blocked
     - -
     - -
     - not run
     - -
     - -
     - not recorded
     - grt-8
   * - cts-8
     - da9b067 (RTL eb83071), explicit clustering and no split (not kept)
     - clock tree, port buffers, gate delay, port-register alignment, repair
     - met
     - 0
     - -37.0
     - -
     - -
     - not recorded
     - grt-8
   * - grt-8
     - da9b067 (RTL eb83071)
     - global route with pin-access adjustments, clock rule, repair
     - +0.32 (estimate)
     - 0
     - met (estimate)
     - 0 (4 extra iterations)
     - -
     - not recorded
     - grt-8
   * - eco-7
     - ca63a68 (RTL eb83071, layout of route-4)
     - second ECO repair, timing read without the SDC's net loads; global route result saved
     - -6.1 read, met repaired (estimate)
     - -0.022 read
     - -15.9 read, met repaired (estimate)
     - -
     - -
     - not recorded
     - eco-7
   * - route-5
     - ca63a68 (repair of eco-7)
     - incremental detailed route, stopped in its first pass
     - -
     - -
     - -
     - -
     - -
     - -
     - route-5
   * - route-6
     - e7ae7b6 (repair of eco-7)
     - full detailed route, stopped in its second pass
     - -
     - -
     - -
     - -
     - 41,662 after pass 0
     - -
     - route-6
   * - route-7
     - 6ccf858 (repair of eco-7, changed nets alone)
     - detailed route around held wiring, stopped in pass 14
     - -
     - -
     - -
     - -
     - 19
     - -
     - route-7
   * - synth-8 to grt-9
     - 8f7a99b (RTL a67d4f7)
     - global route from an empty build folder, 1 h 18 min
     - -34.7 (estimate)
     - -0.208
     - -4.4 (estimate)
     - 0 (6 extra iterations)
     - -
     - 19,268
     - grt-9
   * - route-8
     - 8595cb3 (layout of grt-9)
     - detailed route, stopped in its second pass
     - -
     - -
     - -
     - -
     - 65,113 after pass 0
     - -
     - route-8
   * - route-9
     - bdcd574 (layout of grt-9)
     - detailed route, leaf clock nets off the rule, stopped in its third pass
     - -
     - -
     - -
     - -
     - 10,849 after pass 1
     - -
     - route-9
   * - route-10
     - f57fa63 (layout of grt-9)
     - detailed route, clock rule at legal widths, stopped after its first pass
     - -
     - -
     - -
     - -
     - 36,635 after pass 0
     - -
     - route-10
   * - route-11, final-11
     - d12f2b2 (layout of grt-9, global route run again)
     - detailed route clean in seven passes, 2 h 51 min at 12 threads; final report
     - +12.9
     - 0
     - -5.6
     - 0
     - 0
     - 19,010
     - route-11
   * - signoff-b11
     - e2c8604 (layout of route-11)
     - whole sign-off without --record, 25 groups pass, slack, electrical and clocks open
     - +12.9
     - 0
     - -5.6
     - -
     - 0
     - 19,010
     - signoff-b11
   * - eco-11, eco-route-11
     - e2c8604 (layout of route-11)
     - ECO repair met setup and hold on its estimate; held route to 7 violations, then a router crash, no database
     - met (estimate)
     - 0 (estimate)
     - met (estimate)
     - -
     - 7 (not written)
     - -
     - eco-11
   * - eco-12
     - ca6229e (ECO database of eco-11)
     - held route with the pin access cleared: first phase to 7 violations and written; second phase stopped
     - -
     - -
     - -
     - -
     - 7 (first phase)
     - -
     - eco-12
   * - eco-13
     - 62b78cc (layout of route-11)
     - ECO repair with buffers halfway to far clock loads; its route stopped in its first pass
     - met (estimate)
     - 0 (estimate)
     - met (estimate)
     - -
     - -
     - -
     - eco-14
   * - eco-14
     - 5e636e2, route at ce5ea1f (layout of route-11)
     - first ECO round routed by the held route in 46 min 52 s (two phases, wires detached and attached again) and its final report
     - -23.6
     - -0.113
     - -43.3 (FF); -69.8 at SS
     - -
     - 0 (router); 287 in sign-off
     - -
     - eco-14
   * - signoff-e14
     - ce5ea1f (layout of eco-14)
     - whole sign-off with --record: 23 groups pass; routing, drc, electrical (row to remove) fail; slack and clocks open
     - -23.6
     - -0.098
     - -69.8 (SS)
     - -
     - 287 router rules, 75 DRC
     - 19,103
     - signoff-e14
   * - eco-15
     - 5e636e2 repair, route at e7a1dec (layout of eco-14)
     - second ECO round: repair met at SS, -6.8 ps at FF on its estimate; held route to 3 violations, then 221 nets without guides left unrouted
     - met (estimate)
     - 0 (estimate)
     - -6.8 (estimate)
     - -
     - 3 (first phase)
     - -
     - eco-15
   * - eco-16
     - 993553a (ECO database of eco-14)
     - first ECO round's held route and final report again, with the guides restored: same counts and figures as eco-14, 50 min 6 s
     - -23.6
     - -0.113
     - -43.3 (FF); -69.8 at SS
     - -
     - 0 (router)
     - -
     - eco-16
   * - eco-17
     - 2a96d47 (layout of eco-14 and eco-16)
     - second ECO round routed: repair as eco-15, held route in 28 min 31 s (two phases), final report; 47 min in all
     - -31.4
     - -0.099
     - -10.2 (FF); -8.7 at SS
     - -
     - 0 (router); 381 in sign-off
     - 19,152
     - eco-17
   * - signoff-e17
     - 2a96d47 (layout of eco-17)
     - whole sign-off with --record: 24 groups pass; routing, drc, slack and clocks open
     - -31.4
     - -0.099
     - -10.2 (FF)
     - -
     - 381 router rules, 109 DRC
     - 19,152
     - signoff-e17
   * - eco-18
     - 2da574c (held route of eco-17)
     - rule repair stage, one round: 3,478 nets freed at 420 checker markers and routed to 0 router violations; 1,175 markers after it; stopped in its final report, stage turned off
     - -
     - -
     - -
     - -
     - 1,175 (checker)
     - -
     - eco-18
   * - eco-19
     - ae797f9 (layout of eco-17)
     - third ECO round without clock edits: 6 clock drivers made stronger, setup by sizing and swaps, 41 hold buffers, held route in one phase, final report; 41 min in all (two earlier starts stopped on RSZ-0074)
     - -11.8
     - -0.025
     - -8.7 (FF); met at SS
     - -
     - 0 (router); 399 in sign-off
     - 19,157
     - eco-19
   * - signoff-e19
     - ae797f9 (layout of eco-19)
     - whole sign-off with --record: SIGNOFF FAIL, 24 groups pass; clocks fails only on its pending row, now removed; routing, drc and slack open
     - -11.8
     - -0.025
     - -8.7 (FF)
     - -
     - 399 router rules, 110 DRC
     - 19,157
     - eco-19
   * - shrink-fp-2
     - 85bfcbd (RTL a67d4f7, synthesis of synth-8)
     - shrunk revision at 4 threads, channel mouths blocked as in the base; global route without overflow after 28 extra iterations, stopped in its repair
     - met (tree stage)
     - 0 (tree stage)
     - -29.8 (FF, tree stage)
     - 0 (28 extra iterations)
     - -
     - 16,167 (global placement)
     - shrink-fp-2
   * - shrink-fp-3
     - 143f15b (RTL a67d4f7, synthesis of synth-8)
     - shrunk revision at 4 threads, rows above and channels between the top macros blocked; global route without overflow and its repair
     - -1.81 (estimate)
     - -0.003
     - met (estimate)
     - 0 (8 extra iterations)
     - -
     - 16,220 (global placement)
     - shrink-fp-3
   * - shrink-route-19
     - 7ffe9d3 (global route of shrink-fp-3)
     - shrunk revision routed in detail (3 h 05 min, 7 passes, 47.8 GB), fill and final report; pin comparison against the base's layout of record passes
     - -6.7
     - -0.022
     - -1.2 (FF)
     - -
     - 0 (router)
     - 19,017
     - shrink-route-19
   * - signoff-s19
     - 5220bb7 (layout of shrink-route-19)
     - whole sign-off of dte_shrink without --record, ahead of any ECO: 25 groups pass; slack, clocks, electrical and record fail, frozen open
     - -6.7
     - -0.022
     - -4.0 (FF)
     - -
     - 0 router rules, DRC passes
     - 19,017
     - shrink-route-19
   * - grt-20
     - f229867 (flow 838c717)
     - synthesis to global route with repair, 20 ps hold and 20% slew margins
     - -0.55
     - -0.001
     - +8.5
     - 0
     - -
     - 20,296
     - route-20
   * - route-20
     - f229867 (flow 838c717)
     - detailed route, fill and final report, no ECO round
     - 0.0 (final report)
     - 0
     - 0.0 (final report)
     - -
     - 0
     - 20,038
     - route-20
   * - signoff-b20
     - d087a1f (layout of route-20)
     - whole sign-off with --record: 24 groups pass; slack, routing and drc fail only on their empty pending rows; clocks fails (port skew at SS, clock pin slew at TT)
     - +9.3
     - 0
     - +0.9 (FF)
     - -
     - 0 router rules, DRC passes
     - 20,038
     - route-20
   * - shrink-route-21
     - 7d06ef0 (RTL f229867, base floorplan of route-20)
     - shrunk revision from floorplan to global route (0 overflow after 7 extra iterations, -0.21 ps after repair), detailed route (2 h 41 min, 7 passes, 47.8 GB), fill and final report, no ECO round
     - -51.3 (final report)
     - -0.097
     - 0.0 (final report)
     - 0
     - 0 (router)
     - 20,310 (global route)
     - shrink-route-21
   * - signoff-s21
     - ef75ac4 (layout of shrink-route-21)
     - whole sign-off of dte_shrink with --record: 25 groups pass; slack (setup at SS), clocks (fabric reset synchronizer) and electrical (4 slew pins at SS) fail, frozen open; pins compared clean
     - -51.3
     - -0.097
     - +1.5 (FF)
     - -
     - 0 router rules, DRC passes
     - 20,068
     - shrink-route-21
   * - route-22
     - 2feab6e (flow of route-20)
     - synthesis to global route (+0.23 ps after repair, 0 overflow), detailed route (2 h 33 min, 7 passes, 48.2 GB), fill and final report, no ECO round
     - -5.4 (final report)
     - -0.009
     - -1.4 (final report)
     - 0
     - 0 (router)
     - 20,234 (global route)
     - route-22
   * - shrink-grt-23
     - 2feab6e (base floorplan of route-22)
     - shrunk revision from floorplan to global route (0 overflow after 10 extra iterations), beside route-22; not routed
     - +0.16
     - 0
     - met
     - 0
     - -
     - 20,194
     - route-22
   * - signoff-b22
     - 7335a6e (layout of route-22)
     - whole sign-off with --record: 26 groups pass; slack fails (setup at SS, hold at FF), clocks open (clock pin slew at TT)
     - -5.4
     - -0.009
     - -1.4 (FF)
     - -
     - 0 router rules, DRC passes
     - 19,976
     - route-22
   * - shrink-route-24
     - 344aefe (global route of shrink-grt-23)
     - shrunk revision routed in detail (3 h 29 min with fill, 7 passes, 49.0 GB, slowed by swap), final report; no ECO round
     - -27.2 (final report)
     - -0.059
     - met (final report)
     - -
     - 0 (router)
     - -
     - shrink-route-24
   * - signoff-s24
     - 9b430fa (layout of shrink-route-24)
     - whole sign-off of dte_shrink with --record: SIGNOFF OPEN, 25 groups pass; slack (setup at SS), electrical (1 slew pin at SS), clocks (fabric reset synchronizer) and frozen open; pins compared clean (pins-24)
     - -27.2
     - -0.059
     - +3.9 (FF)
     - -
     - 0 router rules, DRC passes
     - 19,952
     - shrink-route-24
   * - vt-25
     - f4a45fe (layouts of route-22 and shrink-route-24)
     - trial of the threshold swap script outside the make build: base 5 swaps, shrunk 9 swaps; not signed off, logs lost with the machine
     - +2.4 (both)
     - -
     - +2.6 (base), +3.9 (shrunk)
     - -
     - -
     - -
     - vt-25
   * - route-26
     - fc9d7ec (flow of route-22 with the swap stage)
     - ``make -j3 signoff SIGNOFF_FLAGS=--record`` from an empty build folder in 5 h 02 min: the routed layout of route-22 repeated exactly (2 h 25 min route, 47.8 GB), then 5 threshold swaps
     - +2.4 (after swaps; -5.4 before)
     - 0
     - +2.6 (after swaps)
     - 0
     - 0 (router)
     - -
     - route-26
   * - shrink-grt-26
     - fc9d7ec (base floorplan of route-26)
     - shrunk revision from floorplan to global route beside route-26, repeating shrink-grt-23; not routed
     - +0.16
     - 0
     - met
     - 0
     - -
     - 20,194
     - route-26
   * - signoff-b26
     - fc9d7ec (layout of route-26 after its swaps)
     - whole sign-off with --record inside the same command: 26 groups pass; slack fails only on its emptied pending row (removed after), clocks open (clock pin slew at TT); layout-checks-26 and views-check-26 beside it
     - +2.4
     - 0
     - +2.6 (FF)
     - -
     - 0 router rules, DRC passes
     - 19,976
     - route-26

2 Current layout
================

The newest base layout is the routed layout of the RTL of commit 2feab6e
after its threshold swaps (run route-26: ``make -j3 signoff
SIGNOFF_FLAGS=--record`` from an empty build folder, whose routed layout
repeats that of run route-22 exactly), with no ECO round that moves a
cell or a wire. Its whole sign-off with ``--record`` (run signoff-b26)
passes 26 groups; setup (+2.4 ps at SS), hold (+2.6 ps at FF), routing,
DRC, LVS, slew, port skew and IR drop are met. Slack failed only on its
pending row, under which nothing failed any more, and the row is
removed. Clocks stays open on 7 register clock pins over 60 ps at TT
(worst 133.6 ps at the fabric reset synchronizer). Its figures stand in
``runs/signoff.csv``. Sign-off, the views and the layout checks read
this layout by default (``LAYOUT_VARIANT`` and the configuration's
``layout`` are ``base_vt``). The picture is ``runs/route-22.png``, which
the final report of run route-26 repeats byte for byte.

The shrunk revision's newest layout is of the same RTL (run
shrink-route-24: ``make shrink-route`` and ``make shrink-final`` from the
global route of run shrink-grt-23 in the same build folder), with no ECO
round and before the threshold swap stage, which the revision's sign-off
configuration now reads (``shrink_vt``) and which has not been built for
it (a trial read +2.4 ps of setup, run vt-25). Its whole sign-off with
``--record`` (run signoff-s24) ends
SIGNOFF OPEN with 25 groups passed: setup at SS misses by 27.2 ps on 5
endpoints, one pin is 0.8 ps over the slew limit at SS, the fabric reset
synchronizer's first register is late and slow, and frozen logic stays
open on the rebuilt scan chains, all on pending rows. Its figures stand
in ``runs/signoff.csv`` under ``dte_shrink``, and the pin comparison of
both revisions' layouts of this RTL (run pins-24) passes. The picture is
``runs/shrink-route-24.png``. The layouts of the RTL of commit f229867
(runs route-20, signoff-b20, shrink-route-21 and signoff-s21) are
superseded.

The layouts of the RTL of commit a67d4f7 and their ECO rounds (runs
route-11 to eco-19, signoff-e19 last, and shrink-route-19 with
signoff-s19) are superseded; the ECO rounds' rules are in
``flow/eco.mk`` and ran at commit f1de29c.

3 Other runs
============

The bench's rate runs are recorded in bench-rate, bench-6 and bench-7.

Runs function-22 and function-22b are ``signoff run --only
lock,design,bench,coverage,mutants -j 2`` on the RTL of commit 2feab6e,
with the bench of that commit and of commit 7335a6e, about 10 min each
beside the detailed route. All five groups pass in both. function-22
left five survivors among 50 mutants; function-22b, whose
``backpressure`` run holds the request grants back, catches two of them
and leaves ``meta_ren`` stuck at 1, the coalescer's ``record_read_last``
forced beside a second block, and ``cpl_hit1`` with the done flag of the
slot after the head ignored (Cosenza-DTE Changes after RTL Freeze,
section 5). Lines and branches are 100% covered with no exclusion. Runs
lint-22 (``scripts/lint.sh``, 17 files) and xcheck-22 (four-state check,
911 clock samples) pass on the same RTL. Run ci-22 is ``.ci/run`` in a
fresh clone of commit 7335a6e with an empty HOME, beside the final report
and the sign-off: 10 passed, 0 failed in 25 min 56 s. The base's layout
checks (layout-checks-22) and views (views-22) are recorded in route-22.

Run function-24 is ``signoff run --only
lock,design,bench,coverage,mutants -j 2`` on the testbench of commit
976727b (8 min 14 s, beside the shrunk revision's views and checks). All
five groups pass, lines and branches are 100% covered, and the mutants
check catches 29 of 30 and 20 of 20 in control logic. The coalescer's
``record_read_last`` forced to 1 is caught by the ``backpressure`` run's
jobs queued one at a time, and ``cpl_hit1`` with the slot's done flag
ignored by the ``errors`` run's duplicate of the slot after a list slot.
``meta_ren`` stuck at 1 survives. Both new steps were run on a scratch
copy of the RTL with each mutant: the first mutant fails at core cycle
32,867 ("request of 1 lines ... after a held grant, where its read has 4
assembled"), the second on the reorder buffer's bypass assertion, and
with that assertion removed on the host's completion credit count at
cycle 12,894. Only seed 1 was run. The sign-off of run signoff-s24 ran
on the earlier testbench and lists both as survivors.

Run ci-24 is ``.ci/run`` in a fresh clone of commit e07c8ad (the
testbench of commit 976727b) with an empty HOME, beside the shrunk
revision's view checks: 10 passed, 0 failed, in 22 min 15 s. The later
commits touch runs/, doc/, the README and signoff/pending, which CI does
not run.

Run ci-26 is ``.ci/run`` in a fresh clone of commit fc9d7ec (the flow
with the threshold swap stage and the side-by-side ``make signoff``) with
an empty HOME, at the lowest scheduling priority beside the first passes
of the base's detailed route of run route-26: 10 passed, 0 failed, in 23
min 35 s.

Run views-check-24 is ``make views-check`` and ``make views-selftest`` on
the base's views of run views-22 (layout of route-22), after the SDC
check learned to measure the offset between the SDC's reference register
and sign-off's register of each clock at its corner. Every difference of
run views-check-22 is that offset: core_clk's registers lie 2.064 ps
apart at SS, 0.392 ps at TT and 0.990 ps at FF, fabric_clk's 0.861, 0
and 1.124 ps, and the largest differences are 2.064, 0.393 and 1.125 ps.
With a tolerance of the measured offset plus 0.1 ps both modes pass at
every corner, and the selftest still fails the copy with an input delay
20 ps long (3 differences at SS) and the copy with a source line. The
model checks were not run again (their inputs did not change).

The shrunk revision's views (views-s21), their checks (views-check-s21),
its layout checks (layout-checks-s21) and the pin comparison of both
revisions (pins-21) are recorded in shrink-route-21. Run ci-21 is
``.ci/run`` in a fresh clone of commit ef75ac4 with an empty HOME, beside
the shrunk revision's final report and sign-off: 10 passed, 0 failed in
27 min 4 s, over the 20-minute aim because it shared the machine; the
later commits touch ``runs/``, ``doc/``, ``signoff/`` and the README
only.

Run layout-checks-20 is ``make layout-checks`` on the layout of route-20:
the floorplan check passes (pins, macros, channels, reserved M7 tracks,
routing layers, 52 chains of at most 483 flops), SLVT is 3.6% of 132,777
cells, the scan shift simulation flushes all 52 chains, and the clock
check fails with 27 of 36,413 core tree pins over 60 ps at typical (worst
107.6 ps at ``cts_clock_clone_152/A``) and 1 of 468 fabric tree pins (93.4
ps). Run views-20 is ``make views`` on the same layout, 31 min beside the
sign-off run; its mean clock arrivals are 498.3, 374.6 and 303.8 ps for
``core_clk`` and 277.8, 213.4 and 177.7 ps for ``fabric_clk`` at SS, TT
and FF. Run views-check-20 is ``make views-check`` on those views:
the models are within 0.24 ps of the block at every corner and the
hand-off SDCs within 1.956 ps of the project's (77,481 rows each, tolerance
2 ps), so every check passes. Run ci-20 is ``.ci/run`` in a fresh clone of commit d087a1f with
an empty HOME, beside the sign-off run: 10 passed, 0 failed in 19 min 15
s; the later commits touch ``runs/``, ``doc/``, ``signoff/pending`` and
the README only.

Run function-20 is ``signoff run --only lock,design,bench,coverage,mutants
-j 2`` on the RTL of commit f229867 with the bench of commit 14b28e2, in
about 14 min beside a detailed route. All five groups pass: the 12 runs
(every full-rate step 32,000 beats), lines and branches 100% with no
exclusion, and 28 of 30 mutants caught (20 of 20 in control logic). The
survivors are ``meta_ren`` stuck at 1, as in every run since RTL freeze,
and a new draw in ``rtl/dte_rob.sv`` at line 406, the constant of the
write pool's oldest-line pick inverted. It changes one bit of the pick
among lines that wait in the candidate's bank while the head stops at a
list slot. The ``bank_aim`` run of commit 6f76478 pairs aimed bursts and
keeps list lines back so that two pool lines wait for one write choice
(147 cases of two clear lines and 23 of two waiting lines in the run, by
the host's replay of the write choice), and on the mutated build of
function-20 it fails with that mutant (wrong beat at core cycle 6254) and
passes without it. In run signoff-b20 the same draw leaves ``meta_ren``
alone (29 of 30). The run now returns 821 lines later
than 253 cycles (72 before), since its host holds lines on purpose. The
kill is thin: a probe build that read the design (not committed) saw the
mutant's exact condition 4 times in the seed-1 run, and the run's counters
count the wider case of two waiting lines, so another random sequence
could lose the kill while they stay above zero.
Run lint-20 (``scripts/lint.sh``, 17 files) and run xcheck-20 (the
four-state check, no control output unknown at 911 clock samples after
reset) pass on the same RTL.

Run function-fill is ``signoff run --only lock,design,bench,coverage,mutants``
on the RTL of commit a67d4f7 (the fill-level copies) in 7 min 35 s. All five
groups pass: the 12 runs with the same figures as before the change, lines
100% (1097 of 1097) and branches 100% (451 of 451) with no exclusion, and 29
of 30 mutants caught (20 of 20 in control logic). One mutant of the draw
lies in the new rotator selects (``u_packer.g_rotate[1].u_rotator.amount[20]``
stuck at 0) and is caught by the ``small`` run. The survivor is again
``meta_ren`` stuck at 1, which is equivalent at the ports (specification,
section 11.2). Run cov1 is ``signoff run
--only coverage`` on the RTL of commit ede7b5a with the bench of commit
6043e7a: lines 99.81% (1076 of 1078), branches 99.77% (441 of 442), with no
exclusion. The lines not reached are the increment of a counter's high half
(``rtl/dte_counters.sv`` lines 92 and 93, the else branch at line 90), since
no run counts an event past 65,535.

Run stuck-ren built the bench of commit b05f9b8, whose probe bound to
``fakeregfile_128x64`` counts the metadata register file's reads, on a copy
of ``rtl/dte_rob.sv`` in the build folder with ``meta_ren`` held at 1. The
bench holds a run to no read in its 320 idle closing cycles and to no more
reads than ring positions allocated. All 12 runs failed on the first rule,
for example::

    BENCH FAIL 320 metadata reads after the head had passed every ring position (test jobs16, core cycle 6171, 5480292)

with 319 reads in the errors and ahb runs. On the real RTL the 12 runs
passed in 7.3 s (7.0 s without the probe), with 832 to 34,928 reads against
bounds of 3,600 to 66,423 positions. The second rule was not seen to fail
alone, since the first ends every run of the mutant.

Run mut-1 is ``signoff run --only lock,design,bench,coverage,mutants`` on
that bench, at 3 cores in 6 min 28 s. Its mutants group caught all 30,
``meta_ren`` stuck at 1 by the jobs16 run, but its design group failed::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/dte_tb.sv:31 bind fakeregfile_128x64

The probe was therefore removed (commit 04e65da). Run mut-2 is the same
command on the ports-only bench of that commit, in 6 min 41 s, and all five
groups pass.
The two runs are compared in the following table.

==========================  ==========================  ==========================
Check                       mut-1 (probe)               mut-2 (ports only)
==========================  ==========================  ==========================
Design                      13 of 14, bench/inside      14 of 14
Bench                       16 of 16                    16 of 16
Lines, branches             1097 of 1097, 451 of 451    1097 of 1097, 451 of 451
Mutants, all                30 of 30                    29 of 30
Mutants, control logic      20 of 20                    20 of 20
==========================  ==========================  ==========================

Both runs drew the same 30 mutants, and the survivor of mut-2 is again
``meta_ren`` stuck at 1 (Cosenza-DTE Specification, section 11.2).

Run mut-3 is ``signoff run --only mutants`` on the same bench with the
configuration's patience raised from 4 to 16 in a scratch copy, to let the
equivalence proof of the survivor finish. The proof ran under the same
20 s CPU limit as in mut-2 and again left no verdict, so the survivor
stayed (185 s). The patience setting was not kept.

Run views-b1 is ``make views LAYOUT_VARIANT=base`` at commit e65360b on the
routed base layout: GDS, netlist, SDC, abstract LEF, and Liberty and SPEF
for SS and FF, each Liberty written in an OpenROAD session with only its own
corner loaded and from the SDC without ``set_driving_cell``. The models'
clock-to-output at ``stream_valid`` at the smallest load is 572.4 ps (SS)
and 346.3 ps (FF).

Run views-b2 is ``make views`` and the view checks of ``make views-check`` at commit d4a8a7b (with
the check edits of its record) on the routed ECO layout: GDS, netlist, abstract, pin file, Liberty
and SPEF at SS, TT and FF, and a standing-alone SDC for each mode. The SDC check passes in both
modes at every corner (largest difference 1.78 ps against a 2 ps tolerance). The model check fails
on the outputs, whose early clock-to-output the models take from the late one (up to 27.7 ps at
SS), and at ``req_valid`` (late 6.2 ps short at FF), while every input's setup and hold arc agrees.

Run ci-4 is ``.ci/run`` in a fresh clone of commit 838c27e with an empty
HOME: 10 passed, 0 failed, in 26 minutes. Its function step is ``signoff
run --only lock,design,bench,coverage,mutants`` on the changed RTL with the
testbench's stray sweep and counter-carry checks: the 12 runs pass, lines
100% (1088 of 1088) and branches 100% (446 of 446) with no exclusion, and 29
of 30 mutants caught (20 of 20 in control logic). The survivor,
``meta_ren`` stuck at 1, is equivalent at the ports (Cosenza-DTE Specification,
section 11.2).

Run ci-5 is ``.ci/run`` in a fresh clone of commit c0d98b9 with an empty
HOME, run beside the ECO's repair: 10 passed, 0 failed, in 29 minutes, with
the same coverage (lines 1088 of 1088, branches 446 of 446) and mutant
figures (29 of 30, 20 of 20 in control logic) as ci-4.

Run ci-6 is ``.ci/run`` in a fresh clone of commit 9bbc69b with an empty
HOME, run beside the ECO's fill and final report: 10 passed, 0 failed, in
about 22 minutes.

Run signoff-w3 is ``signoff run signoff/dte.toml --record`` at commit
9bbc69b on the routed ECO layout of run eco-3, stopped by hand after 36
minutes before its clocks, constrained, sdc, exceptions and goals groups
ended; it wrote no record. Its figures are in eco-3, section 6. Run
signoff-w4 judged the same layout whole.

Run ci-7 is ``.ci/run`` in a fresh clone of commit eb83071 (the second
RTL change) with an empty HOME, run beside synthesis and placement: 10
passed, 0 failed, in 27 minutes. Its function step gives the same bench
figures as before the change (stream 31999 beats in 36000 cycles, jobs of
16 blocks 2662 and adjacent blocks 2660 in 3000 cycles, head latency 8
cycles), lines and branches 100%, and mutants 96.7% (29 of 30), 100% in
control logic. Its lock group is not applicable there, since a clone has
no locked limits beside it to compare.

Run ci-8 is ``.ci/run`` in a fresh clone of commit b71a702 (the tree
stage's port-register alignment and the records of runs route-3 and
signoff-w5) with an empty HOME, run beside the ECO repair of run eco-5:
10 passed, 0 failed, in 28 minutes. The commits after it up to the ECO
edits of commit e2b3ad4 touch only runs/, the README and signoff/pending.

Run layout-checks-e14 is ``make layout-checks LAYOUT_VARIANT=eco`` at commit
92b9b46 on the first ECO round's layout of run eco-14. The floorplan check
passes (52 chains, longest 483, 0 shapes on reserved tracks), the SLVT share
is 4.0% of 123,502 cells, and the scan shift simulation flushes all 52
chains. The clock check passes the fabric clock at typical (worst 51.0 ps
at ``u_fabric_reset_sync.release_meta``, 117.5 ps in layout-checks-b11) and
fails the core clock on 7 tree pins (23 before), the worst 211.0 ps at
``eco_clock_clone_73/A``, the split's clone on the request registers' clock
gate copy (eco-14, section 5); core insertion at typical is 314.2 to 520.4
ps.

Run views-e14 is ``make -j3 views`` at commit ce5ea1f on the same layout
(12 min 38 s), and run views-check-e14 is ``make views-check
LAYOUT_VARIANT=eco`` after it: the model check passes at every corner
(1,440 ports within 5 ps of the block, largest difference 0.23 ps at SS),
and the SDC check passes in both modes at every corner (largest difference
0.785 ps, func at FF).

Run shrink-grt-12 is ``make shrink-grt SHRINK_CORES=4`` on the shrunk
revision's stages of shrink-fp-3 copied into the build folder. The
floorplan stage ran again (its stamp came from a scratch folder) and wrote
the same database, so placement and the tree stage did not run, and the
global route ran again for the comment edit of commit f57fa63: 50 min 37 s
at 4.1 GB, the same 1,510,043 um of wire as shrink-fp-3.

Three probes on scratch databases decided the ECO route's fixes and are
not part of the repository: ``pin_access`` alone on the ECO database of
eco-11 crashed in ``dbITerm::setAccessPoint`` and returned after the pin
access was cleared (eco-12, section 2); a wire detached from its net,
written, read and attached again kept its length (eco-14, section 3); and
a detailed route of the restored layout of eco-14 with every net as
ordinary wiring, meant to repair the 287 violations, reported 0 violations
at 20% of its first pass after 7 minutes at 40 GB and was stopped: at that
rate its first pass alone would take about 35 minutes. The router adds a
batch's violations to its count only when the batch ends, so the 0 at 20%
did not show that it had missed them; the rule repair probe of eco-17
(section 5 of its record) counted its first 169 at 30%.

Run layout-checks-e19 is ``make layout-checks LAYOUT_VARIANT=eco3`` at
commit ae797f9 on the third round's layout, beside its sign-off. The
floorplan check passes (52 chains, longest 483, 0 shapes on reserved
tracks, 126,100 routed signal nets, none above M7) and the SLVT share is
4.1% of 124,020 cells. The clock check passes the fabric clock at typical
(worst 48.1 ps) and fails the core clock on 1 tree pin in both modes,
73.7 ps at ``u_rob.u_held_gate.u_cell_split5/CLK`` (4 pins, worst 115.4
ps, in layout-checks-e17). The scan shift simulation did not compile: the
netlist holds the third round's ICGx2 and ICGx5 gates, for which the
bench had no model. With the models added (commit 5710870) ``make
scan-shift LAYOUT_VARIANT=eco3`` flushes all 52 chains, run alone. The
scan shift check works in one folder (``build/scan``) for every layout, so
the checks of two layouts must not run at once; the shrunk revision's and
this one overlapped by a few minutes before that rerun.

Run views-e19 is ``make -j3 views LAYOUT_VARIANT=eco3`` on the same layout
(18 min 11 s, at most 4.6 GB a session, beside the sign-off), and run
views-check-e19 is ``make views-check`` after it: the model check passes at
every corner (1,440 ports within 5 ps of the block, largest difference
0.23 ps at SS), and the SDC check passes the shift SDC at every corner
(largest difference 0.564 ps) and the func SDC at TT and FF (1.233 and
1.138 ps), and fails it at SS with 6,834 of 77,472 rows up to 2.289 ps
apart, over the 2 ps tolerance (pending row ``views_sdc``).

Run rc-probe-19 timed the second round's layout of eco-17 (commit
7ffe9d3, flow Liberty, SDC and layer RC as in ``make corner-slack``) twice:
on its extraction, and with the 140 nets that touch the 201 cells made by
the second round (all clock nets) given the ECO's own estimate instead, a
wire load of the pins' half perimeter at 0.1716 fF/um and no resistance.
Against the extraction the estimate read register clock arrivals up to
33.3 ps early at SS (``u_request.request_line[42]``) and 21.2 ps early at
FF, the edge at the gate copy ``u_rob.u_held_gate.u_cell_split5`` 56.9 ps
fast, and worst hold at SS +11.75 ps for -8.67 ps (FF -8.70 for -10.24 ps);
setup changed by under 0.6 ps. A reading of the same layout's SPEF and DEF
(a scratch script, not part of the repository) gave the reason: on those
nets the extracted wire capacitance is 1.11 times the estimate (median of
the 12 loads over 20 um, up to 1.71 times), the extracted wire delay is at
most 9.5 ps (at ``eco_clock_clone_72``), so the error lies in the edges that
the estimate leaves without resistance and in the cells that they drive. A
third step, the flow's own Steiner estimate of those nets alone
(``est::estimate_parasitic_net``), crashed the session (segmentation
fault) and gave no figure. The finding is the reason for the third ECO
round without clock edits (``make eco3``).

Run cts-probe-19 ran the tree stage (``do-cts`` with the hooks of commit
e449400, 4 threads) on the routed base's placed database (route-11's
``3_place.odb``) in a scratch folder with the tree builder's sink clusters
of at most 12 sinks and 30 um and buffers every 60 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``, ``CTS_BUF_DISTANCE``;
unset in the flow), in 33 min at 2.7 GB, and a scratch query read both
tree stage results at the placement estimate. The worst clock edges stayed
where they were: 126.4 ps at the input of a tree-stage clone of the
completion gate copy's tree, 125.8 ps at ``clkbuf_0_u_rob.cpl_clk_split10``
and 94.7 ps at ``clkbuf_0_u_rob.fetch_clk`` in both, and 29 load pins over
55 ps against 22. Setup after the stage's repair read -40.5 ps at SS
(-18.5 ps with the flow's tree) and hold -25.8 ps at FF (-25.1 ps). The
two nets with the worst edges are outputs of clock gate copies (ICGx1, the
smallest size, which the resizer never changes, since the flow's don't-use
list holds every ICG cell) that drive the first buffer of their tree beside them and a tree-stage clone
28 to 39 um away. The sink clusters do not reach those nets; a stronger
gate cell does, and the third ECO round's driver sizing is the first use
of it.

Run layout-checks-e17 is ``make layout-checks`` with the scripts of the
commit that records it, on the second ECO round's layout of run eco-17
(the default until eco-19), beside ``make views``. The floorplan check passes (52 chains, longest 483, 0 shapes on
reserved tracks, 126,059 routed signal nets, none above M7), the SLVT share
is 4.1% of 123,979 cells, and the scan shift simulation flushes all 52
chains. The clock check passes the fabric clock at typical (worst 48.1 ps
at ``wire20730/A``) and fails the core clock on 4 tree pins in both modes,
the worst 115.4 ps at ``eco_clock_buffer_9736542/A``, the second round's
buffer halfway from the request registers' gate copy (7 pins and 211.0 ps
in layout-checks-e14).

Run views-e17 is ``make -j3 views`` on the same layout (13 min 06 s, at
most 3.9 GB a session), beside the layout checks, and run views-check-e17
is ``make views-check`` after it: the model check passes at every corner
(1,440 ports within 5 ps of the block, largest difference 0.23 ps at SS),
and the SDC check passes in both modes at every corner (largest difference
1.917 ps, func at SS).

Run eco-16 is ``make eco`` at commit 993553a on the ECO database of run
eco-14 (its repair stage did not run again, since its inputs were
unchanged): the held route and final report of the first round again,
with the restore that copies the held nets' guides back and the freeing
step of commit 3b69460. It gave the same violation counts pass by pass as
eco-14 (1,712 down to 7 in the first phase, 72 down to 0 in the second),
restored 123,301 held nets with 1,402,601 guides, found 0 antenna
violations, and its final report reads the figures of eco-14 (setup -23.6
ps and hold -69.8 ps at SS, hold -43.3 ps at FF), in 50 min 6 s at a peak
of 39.0 GB for the route, fill and final report. It was not signed off
again; signoff-e14's figures are of the same route. The ECO's build
results now match the committed scripts, so a second round can start from
them.

Run ci-19 is ``.ci/run`` in a fresh clone of commit d34d8e1 (the third
ECO round as the layout of record and the scan shift models of the larger
clock gates) with an empty HOME, alone on the machine: 10 passed, 0
failed, in 24 minutes. The later commits touch runs/, doc/ and the README
only.

Run ci-17 is ``.ci/run`` in a fresh clone of commit 8cb4654 (the second
ECO round as the default layout, the ECO's repair stage turned off) with
an empty HOME, beside the final report of the rebuilt second-round
layout: 10 passed, 0 failed, in 21 min 23 s. The later commits touch
runs/, the README and signoff/pending, which CI does not run.

Run ci-14 is ``.ci/run`` in a fresh clone of commit 9415484 (the held ECO
route's fixes and the second ECO round's target) with an empty HOME, alone
on the machine until its placement had ended: 10 passed, 0 failed, in 15
min 55 s. The later commits touch runs/, doc/, the README,
signoff/pending and ``flow/wire_shapes.py``, which CI does not run.

Run ci-13 is ``.ci/run`` in a fresh clone of commit f004f8e (the split
stamp rules and ``make corner-slack``) with an empty HOME, alone on the
machine: 10 passed, 0 failed, in 24 minutes. The later commits touch only
runs/, doc/, the README and signoff/pending.

Run ci-9 is ``.ci/run`` in a fresh clone of commit 101ef13 (the ECO's new
edits and the records of runs eco-6, route-4 and signoff-w6) with an empty
HOME, run after the sign-off of run signoff-w6 ended: 10 passed, 0 failed,
in 27 minutes. Later commits touch only runs/, doc/, the README,
signoff/pending and the two locked limits files (commit a91d85f: the base
outline's die area goal and the shrunk revision's limits).

Run ci-10 is ``.ci/run`` in a fresh clone of commit 8f7a99b (the fill-level
copies of commit a67d4f7, the flow's scan enable tree, clock rule and layer
adjustments, the views by revision, the shrunk revision's scripts and the
ECO's SDC fix) with an empty HOME, at lower priority beside a flow run:
10 passed, 0 failed, in 24 minutes.

Run ci-11 is ``.ci/run`` in a fresh clone of commit 6ccf858 (the ECO's held
route option added) with an empty HOME: 10 passed, 0 failed, in 26 minutes.
The later commits touch runs/, doc/, the README, signoff/pending and, in
commit 9a9da89, the view steps and checks, which CI does not run.

Run ci-12 is ``.ci/run`` in a fresh clone of commit 58287ec (the clock rule
at legal widths, the held ECO route's freeing phases, the late and early
timing models and the shrunk revision's blockages) with an empty HOME,
alone on the machine: 10 passed, 0 failed, in 29 minutes. The commit after
it lists the view self test's inputs, which CI does not run.

Run views-b3 is ``make views`` (8 min 54 s, 3 jobs) and ``make views-check``
in the main checkout on the route-4 layout, after the view steps and checks
were given one shared Liberty loader (commit 9a9da89). It gives the figures
of run views-b2 at every corner: the SDC checks pass (largest difference
1.780 ps, func at SS), and the model check fails with 1,390, 1,391 and
1,388 of 1,440 ports over 5 ps at SS, TT and FF (largest 27.71, 19.47 and
14.87 ps of hold at scan outputs). The last check, shift at FF, was cut
off when other background jobs were stopped; run again on the tables it
had left, it failed with 26,871 differences, and with its folder removed
it passed (largest difference 0.209 ps). A check step cut off midway can
leave a table that make takes as current.

Run views-b4 is ``make views`` and ``make views-check`` at commit c6cf176 on
the layout of run views-b2, after each corner's Liberty became a late and an
early model whose clock-to-output tables hold the block's own arrival and
slew at the port at seven loads. The model check passes at every corner,
with a largest difference of 0.23, 0.17 and 0.11 ps at SS, TT and FF (27.71,
19.47 and 14.87 ps of hold and 5.81 to 6.21 ps of setup in run views-b2),
the SDC checks pass with run views-b2's figures, and both selftests pass.
