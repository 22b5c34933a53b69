================================================
Runs cts-1 and grt-1: first clock tree and route
================================================

1 Setup
=======

The placement of run place-1 (RTL at commit a83c63a, 40 scan ports) went
through the clock tree with the flow's post-tree hook (the SDC sourced again,
repair at the slow and fast corners) and then global route with repair,
8 threads, ``TNS_END_PERCENT = 10`` on the command line.

2 Results
=========

The table gives the slow and fast corners after the tree was built and after
its repair.

.. list-table::
   :header-rows: 1

   * - Point
     - Slow setup WNS / TNS
     - Slow hold WNS
     - Fast hold WNS / TNS
   * - Tree built
     - -360 ps / -435.8 ns
     - -131 ps
     - -112 ps / -160.7 ns
   * - After repair
     - -150 ps / -51.7 ns
     - -111 ps
     - -101 ps / -53.1 ns
   * - Global route, after repair
     - -156.6 ps / -25.9 ns
     - -118.5 ps
     - not run

Tool lines::

    [INFO RSZ-0046] Found 15931 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 19520 hold buffers.
    [WARNING GRT-0281] Net scan_en_loads has a large fanout of 22052 terminals.

Global route finished with no overflow on any layer (M2 40.6%, M3 37.2%, M4
33.2%, M5 14.3%, M6 21.6%, M7 2.2%) after nine extra iterations; six gcells
above the read-data pins of u_rob_lo_2 and u_rob_lo_3 were congested on the
way. The instance count grew from 115,797 to 135,497.

3 Diagnosis
===========

Hold: the macros hung on one BUFx4 with 50 fF of clock pins, so they were
clocked about 100 ps after their flops, and 999 macro input pins still failed
(worst -101 ps at u_meta's write address). The register clock latency at the
fast corner spread from 320 to 430 ps, which left 2,853 scan-input hold misses.
Clock slew: 318 of 33,547 clock pins were over 60 ps at typical, worst 172 ps,
because small gated nets were clustered by buffer count and not by diameter.
scan_en drove 22,052 pins from one buffer, since case analysis holds it in both
modes and no repair buffered it. Setup was limited by the RTL paths of run
place-1.

4 Fix
=====

A BUFx12 for each macro clock, a diameter limit on clock clusters and a
buffer tree for scan_en in the stitch script; the setup paths were cut in the
RTL (run place-2). Detailed route, fill, GDS, the ECO and the views were not
run, because setup was 18% of the period away.

5 Not checked
=============

The static IR drop estimate of the flow on this tree (4.39% at 282 mW, stock
activity, fed over every M9 shape) is not the sign-off figure, and it is over
the 2% target; it has not been repeated on a later netlist.
