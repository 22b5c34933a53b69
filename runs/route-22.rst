==================================================================
Runs route-22, shrink-grt-23 and signoff-b22: the mended arbiter
==================================================================

1 Setup
=======

The RTL of commit 2feab6e (assembled lines sent in every cycle with a free
tag) was laid out from an empty build folder on a new machine: ``make
grt`` at 8 threads, then ``make route`` at 12 threads and ``make final``,
with the flow settings of route-20. The only flow change is the wording of
the "Clock tree" section of ``flow/config.mk`` and of a comment in
``flow/port_edits.tcl``, which the tree stage reads. Once the base's
floorplan was written, ``make shrink-grt`` ran beside it at 8 threads
(run shrink-grt-23). The whole sign-off of the base, ``signoff run
signoff/dte.toml --record``, ran beside ``make -j3 views``, followed by
``make layout-checks`` and ``make views-check``. No ECO round was made.
The picture ``runs/route-22.png`` is the final report's routing view,
copied unchanged.

2 Stages
========

The stages are given in the following table, with run route-20, the
same flow on the previous RTL.

===============================  =========================  =========================
Figure                           route-20                   route-22
===============================  =========================  =========================
Synthesized cells                100,507                    100,400
Tree stage hold buffers          22,742                     22,645
Global route overflow            0 (1,495,791 um)           0 (1,467,219 um)
After global route repair        -0.55 ps setup, hold met   +0.23 ps setup, hold met
Std-cell area at global route    20,296 um2                 20,234 um2
Detailed route                   seven passes, 2 h 39 min   seven passes, 2 h 27 min
Violations after passes 0 to 3   38,357, 3,714, 2,022, 37   36,454, 3,517, 1,745, 40
Peak memory of the route         48.1 GB                    48.2 GB
Wire, vias                       1,237,575 um, 1,351,195    1,220,946 um, 1,317,951
===============================  =========================  =========================

Synthesis to global route took 1 h 15 min beside the shrunk revision's
stages and the bench builds (global route 32 min), the route with fill
2 h 33 min, the final report 14 min.

The shrunk revision (run shrink-grt-23) went from floorplan to global
route in 1 h 14 min: the tree stage added 22,298 hold buffers, global
route ended with no overflow after 10 extra iterations (1,573,464 um),
and its repair left setup at +0.16 ps at SS with hold met (20,194 um2 of
standard cells, 54% with the macros). Its detailed route was not run:
the two routes take about 48 GB each, so they cannot run side by side,
and the shrunk one did not fit after the base's.

3 Sign-off (signoff-b22)
========================

``signoff run signoff/dte.toml --record`` took 42 min beside the views
and ends SIGNOFF FAIL: 26 groups pass, slack fails and clocks is open on
its pending row. The main figures are given in the following table.

============  ================================================================
Group         Result
============  ================================================================
slack         setup -5.4 ps at SS on 2 of 52,534 endpoints
              (``u_config_handshake.destination_data[9]`` to
              ``u_tag_ring.head_empty[1]``), +126.2 ps at TT, +179.1 ps at
              FF; hold +20.7 ps at SS, +8.9 ps at TT, -1.4 ps at FF on one
              scan input (``u_tag_ring.dq_slot[37][2]`` to
              ``u_coalesce.g_line[0].stored[88]``) in both modes
clocks        port skew passes at every corner (core 36.8 ps at SS against
              44.4 ps, fabric 60.5 ps against 100 ps); 7 of 24,410 register
              clock pins over 60 ps at TT, worst
              ``u_fabric_reset_sync.release_meta/CLK`` at 133.6 ps
routing       0 rule violations
drc, lvs      pass
electrical    0 pins over 0.32 ns, worst 316.5 ps at SS
ir            1.61% on VDD, 1.65% on VSS (11.6 mV)
mutants       28 of 30, and 19 of 20 in control logic
gatesim       24 of 24; coverage 100% of lines and branches
============  ================================================================

The figures stand in ``runs/signoff.csv``. Power reads 148.34 mW and the
standard-cell area 19,976 um2. The final report read the same setup and
hold misses (-5.4 ps and -1.4 ps).

Run layout-checks-22 (``make layout-checks``, 8 min) passes the floorplan
check, SLVT at 3.6% of 132,243 cells and the scan shift of all 52 chains,
and fails the clock check: 12 of 36,455 core tree pins over 60 ps at
typical (worst 80.3 ps at ``u_rob.u_held_gate.u_cell_split19/CLK``) and 4
of 470 fabric tree pins (133.6 ps). Run views-22 is ``make -j3 views``,
18 min beside the sign-off. Run views-check-22 (``make views-check``)
passes the timing models at every corner (within 0.22 ps) and the SDCs
at TT (within 0.393 ps), and fails the SDCs at SS: func differs on 3,417
and shift on 3,720 of 77,481 rows, each by 2.064 ps against a tolerance
of 2 ps, on scan input and scan enable pins (pending row ``views_sdc``).

4 Not met and not run
=====================

Setup at SS and hold at FF miss by a few picoseconds (pending row
``dte:slack``), and the fabric reset synchronizer's clock pin is slow at TT
(``dte:clocks``). No ECO round was made on this layout: the session ended
before one could be routed and signed off. Port skew, which failed on
route-20, passes.

The shrunk revision was laid out only to global route on this RTL
(pending row ``shrink_layout``), so its sign-off, views and the pin
comparison of both revisions were not run on it. The pin comparison of
record (pins-21) is of the previous RTL's layouts.
