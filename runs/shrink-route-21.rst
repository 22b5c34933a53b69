=====================================================================
Runs shrink-route-21 and signoff-s21: the shrunk revision laid out
=====================================================================

1 Setup
=======

The shrunk revision ``dte_shrink`` was laid out on the RTL of commit
f229867, from the base's synthesized netlist and floorplan database of run
route-20, in the build folder that holds route-20: ``make shrink-grt`` at
8 threads (floorplan to global route), ``make shrink-route`` at 12
threads and ``make shrink-final``, at commit 7d06ef0 with the flow
settings of route-20. The whole sign-off of the revision,
``signoff run signoff/dte_shrink.toml --record``, ran at commit ef75ac4
beside ``make -j3 shrink-views``, and after them ``make
shrink-views-check``, ``make shrink-layout-checks`` and ``make pins``.
These are the steps of ``make shrink-signoff``, run as separate
commands. No ECO round was made. The picture ``runs/shrink-route-21.png``
is the final report's routing view, copied unchanged.

2 Stages
========

The stages are given in the following table, beside the base's run
route-20 on the same netlist.

===============================  =========================  =========================
Figure                           route-20 (base)            shrink-route-21
===============================  =========================  =========================
Setup after detailed placement   -10.5 ps                   +0.21 ps
Tree stage hold buffers          22,742                     22,309
Tree stage, setup SS, hold FF    met, -19.0 ps              -7.6 ps, -119.2 ps
Global route overflow            0 (1,495,791 um)           0 after 7 extra iterations
                                                            (1,524,522 um)
After global route repair        -0.55 ps setup, hold met   -0.21 ps setup, hold met
Cells and std-cell area          141,645, 20,296 um2        141,341, 20,310 um2
Detailed route                   seven passes, 2 h 39 min   seven passes, 2 h 41 min
Violations after passes 0 to 3   38,357, 3,714, 2,022, 37   39,086, 4,073, 2,238, 16
Peak memory of the route         48.1 GB                    47.8 GB (49.0 GB command)
Wire, vias                       1,237,575 um, 1,351,195    1,272,747 um, 1,359,989
Final report, setup at SS        0.0 ps                     -51.3 ps (8 endpoints)
===============================  =========================  =========================

Floorplan to global route took 1 h 08 min (tree stage 19 min, global
route 31 min), the route with fill 2 h 42 min and the final report
16 min. The tree stage left a hold miss of 119.2 ps at FF on the scan
input of ``u_fabric_reset_sync.p1``, whose clock is 94.7 ps after the
fabric mean on the placement estimate; the global route stage's repair
met hold everywhere.

3 Sign-off (signoff-s21)
========================

``signoff run signoff/dte_shrink.toml --record`` took 47 min beside the
views and ends SIGNOFF FAIL: 25 groups pass, slack, clocks and
electrical fail, frozen is open on its pending row (logic, the rebuilt
scan chains), and record wrote the revision's 48 figures to
``runs/signoff.csv`` for the first time. The main figures are given in
the following table.

============  ================================================================
Group         Result
============  ================================================================
slack         setup -51.3 ps at SS in ``func``, 8 of 52,533 endpoints, -97.0
              ps in all (``u_rob.fetch_bank[1]`` to ``u_rob.line_data[166]``,
              then 5 paths from ``u_tag_ring.head_list[0]`` to
              ``u_rob.forward_data``, -13.6 to -4.5 ps, and two of -2.0 and
              -1.5 ps at ``u_rob.dq_write_slot[5]`` and
              ``u_rob.line_data[206]``); +126.1 ps at TT,
              +180.7 ps at FF; hold +12.2 ps at SS, +12.6 ps at TT, +1.5 ps at
              FF in both modes
electrical    4 pins over 0.32 ns at SS in both modes, worst
              ``u_rob.line_data[16]/D`` at 329.1 ps
clocks        core port registers within 29.3 ps of the mean at SS (limit
              44.4 ps); the fabric reset synchronizer's first register
              ``u_fabric_reset_sync.p1`` 182.3 ps after the fabric mean at SS
              (limit 100 ps), 164.3 ps at TT, 155.2 ps at FF; 5 of 24,410
              register clock pins over 60 ps at TT, worst that register's at
              102.0 ps
routing       0 rule violations
drc           deck passes (146 of 726 windows)
ir            1.53% on VDD and VSS (10.7 mV at ``u_meta``), with the macro
              power that sign-off adds (Cosenza-DTE Specification, section
              9.6)
lvs, equiv    pass; the frozen check's ports and pin order pass
power         148.7 mW at TT on the workload run
============  ================================================================

The setup and slew misses lie on the reorder buffer's line and forward
data paths, whose select nets fan out across the band. The worst path
runs from ``fetch_bank[1]`` through three buffers, a NAND2x1 that drives
19.4 fF (168.5 ps slew) and an AO21x1 that drives 21.0 fF (273.2 ps
slew) to a BUFx3 ahead of the register. Global route's repair read
-0.21 ps on the same netlist, so the detailed route added about 50 ps of
wire delay to these weak drivers. The base, on the larger outline, met
setup with +9.3 ps after its route.

4 Views, layout checks and pins
===============================

Run views-s21 is ``make -j3 shrink-views``, 17 min 56 s beside the
sign-off run. Its mean clock arrivals are 478.6, 358.1 and 289.2 ps for
``core_clk`` and 286.7, 222.1 and 186.5 ps for ``fabric_clk`` at SS, TT
and FF, against 498.3, 374.6, 303.8 and 277.8, 213.4, 177.7 ps in the
base (views-20). Run views-check-s21 is ``make shrink-views-check`` on
those views, 23 min: the models are within 0.24, 0.17 and 0.11 ps of the
block at SS, TT and FF (1,440 ports), and the hand-off SDCs within 1.795,
0.259 and 0.947 ps of the project's in both modes (77,481 rows each,
tolerance 2 ps), so every check passes.

Run layout-checks-s21 is ``make shrink-layout-checks``: the floorplan
check passes (utilization 54.26% in the final layout, highest macro edge
200.160 um against 201.790 um, pins by edge and layer, 1,674 reserved M7
tracks free, no shape above M7, 52 chains of at most 483 flops), SLVT is
3.5% of 133,060 cells, and the scan shift simulation flushes all 52
chains. The clock check fails: 16 of 36,121 core tree pins over 60 ps at
typical (worst 100.5 ps at ``cts_clock_clone_60/A``) and 19 of 511 fabric
tree pins (worst 275.7 ps at ``cts_clock_clone_113/A``), in both modes.

Run pins-21 is ``make pins`` on the final databases of route-20 and
shrink-route-21: it passes with 109 south, 538 east, 598 west and 216
north pins, none moved on the south, east and west edges, every north pin
19.440 um lower in the same order and spacing, and no macro moved.

5 Not met and not run
=====================

Setup at SS, slew at SS and the items of the table above that fail stay
open (pending rows of ``dte_shrink``). No ECO round was made: a scripted
resizing of the drivers named above on the extracted wires, with a
detailed route of the changed nets, or a setup margin in the shrunk
revision's global route repair and a new route, would each take one
layout run. The frozen logic item fails as before on the rebuilt scan
chains (pending row ``dte_shrink:frozen:logic``).

The fabric reset synchronizer's first register stands alone at the south
edge, and the tree stage only lists a register that is late against the
mean, so its clock net stays long in both revisions (74.6 ps from the
mean in the base, 182.3 ps here). The tree stage's settings comment in
``flow/config.mk`` still says that both sign-off modes hold ``scan_en``
constant, which ``shift`` no longer does; it is left until that section
changes for a layout reason, because any edit to it reruns the tree stage
of both revisions.
