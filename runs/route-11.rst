======================================================================
Runs route-11 and final-11: the new RTL and flow routed and to GDS
======================================================================

1 Setup
=======

``make route`` at commit d12f2b2, 12 threads for the detailed route, alone
on the machine apart from a 3-core testbench job. The stage's content stamp
found the global route's inputs changed, because commit f57fa63 had
edited a comment in ``flow/global_route.tcl`` after run grt-9, so the
command first ran the global route again at 8 threads (33 min 9 s, 4.5
GB). It ended as grt-9 did: 0 overflow, 1,470,657 um, and after its repair
-33.4 ps at ``u_rob.u_dq_gate.u_cell_split9/ENA``. The detailed route then
ran with ``flow/route_rules.tcl`` (the clock rule at each layer's own
width with double spacing, on the 2,179 trunk nets only), then fill.
``make final`` followed (run final-11). The picture ``runs/route-11.png``
is the stock final report's routing view, copied unchanged.

2 Detailed route
================

The route was clean after seven passes, in 2 h 51 min 24 s of routing and
31 h 39 min of CPU time, at a peak of 45.8 GB (46.9 GB for the whole
stage with fill, 3 h 32 min including the global route). Pin access took
5 min 4 s. Its passes are compared with those of run route-4 in the
following table.

.. list-table::
   :header-rows: 1

   * - Pass
     - route-4, violations after it
     - route-4, elapsed
     - route-11, violations after it
     - route-11, elapsed
   * - 0
     - 41,450
     - 44 min 05 s
     - 36,635
     - 52 min 48 s
   * - 1
     - 5,370
     - 1 h 06 min 11 s
     - 3,402
     - 1 h 08 min 49 s
   * - 2
     - 3,258
     - 41 min 10 s
     - 1,725
     - 32 min 37 s
   * - 3
     - 105
     - 20 min 03 s
     - 26
     - 13 min 44 s
   * - 4 and later
     - 10, 0
     - 11 min 58 s
     - 1, 1, 0
     - 3 min 18 s
   * - Whole route
     - six passes
     - 3 h 03 min 34 s
     - seven passes
     - 2 h 51 min 24 s

Both columns are the ``DRT-0199`` lines of the logs. The route-4
record's own table gives lower counts for passes 0 to 3 (28,721, 4,279,
2,657 and 86), which are its log's ``Completing 100%`` lines, taken
before the router's last check of each pass.

The route ended with 1,231,077 um of wire (M2 193,341 um, M3 346,035 um,
M4 310,897 um, M5 151,180 um, M6 218,377 um, M7 11,245 um) and 1,275,308
vias, against 1,225,145 um and 1,352,928 vias in route-4. The stage's
DRC report is empty.

3 Final report (final-11)
=========================

``make final`` took 17 min 21 s at 6.5 GB. The post-report hook's
corner report, with the SPEF read for each corner::

    slow  setup wns       0.0 ps  tns          0.0 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns      -5.6 ps  tns        -17.7 ps

Worst setup slack is +12.93 ps at SS, where the global route's estimate
read -33.4 ps. The worst hold path is ``u_request.req_tag[5]`` at FF,
whose clock arrives through ``cts_clock_clone_83`` after a 35.9 ps wire
with a 108.3 ps edge on ``clknet_0_u_request.request_clk_split2``. The
report lists 37 pins over 0.32 ns at SS, worst ``_101976_/B`` at 394.1
ps, and the flow's IR estimate is 4.44% on VDD and 4.79% on VSS.

The flow's SPEF (``6_final.spef``) matches sign-off's extraction
(``parasitics/SS.spef``) byte for byte after the date line, checked on
the ECO layout of run eco-6, so the ECO, which reads the flow's SPEF at
each corner, times on sign-off's own parasitics.

4 Not checked
=============

The detailed route is 2 h 51 min at 45.8 GB, against the 75 minutes and
30 GB that the closure asks for. Why the first pass takes 17 min longer
than route-4's was not read.
