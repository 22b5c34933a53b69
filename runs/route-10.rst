==========================================================================
Run route-10: detailed route with the clock rule at legal widths (stopped)
==========================================================================

``make route`` with ``flow/route_rules.tcl`` of commit f57fa63 on the
global route result of run grt-9, 12 threads, alone on the machine. The
script took the clock rule off the 2,722 leaf clock nets and narrowed it
on the 2,179 trunk nets to each layer's own width with double spacing. It
was started at 04:57 and stopped by hand at 05:59, when the first pass
had ended, so that the session's other work could land.

Result
======

Pin access took 5 min 39 s, and the first pass 54 min 40 s at 10 h 17 min
of CPU time and a peak of 45.7 GB. The following table compares the first
pass with those of runs route-4, route-8 and route-9.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-8
     - route-9
     - route-10
   * - Clock rule in detailed routing
     - none
     - double width and spacing, every clock net
     - the same, trunk nets only
     - double spacing, trunk nets only
   * - First pass, time
     - 44 min
     - 1 h 52 min
     - 57 min
     - 55 min
   * - First pass, CPU time
     - 8 h 16 min
     - 20 h 49 min
     - 10 h 19 min
     - 10 h 17 min
   * - Violations after it
     - 41,450
     - 65,113
     - 54,033
     - 36,635
   * - Non-rectangular shapes on M4 and M5 after it
     - 0
     - 11,960
     - 9,767
     - 0
   * - End-of-line keep-out on M2
     - 10,776
     - 9,117
     - 8,748
     - 8,769
   * - Wire on M2, M3 after it
     - 262,752 um, 388,394 um
     - not recorded
     - not recorded
     - 195,062 um, 347,669 um

The non-rectangular shapes are gone, and the first pass leaves 12% fewer
violations than route-4's. The pin-access adjustments show as 26% less
wire on M2 and 10% less on M3, which the upper layers take (M4 to M6
carry 680,720 um against 563,931 um). The first pass still took 24% more
CPU time than route-4's, and the peak was 45.7 GB.

Not checked
===========

The route was stopped before it wrote a database, so its later passes,
its time to the end, timing and the clock slews were not read. Whether
the 24% more CPU time comes from the larger cell count, the upper-layer
wire or the trunk nets' spacing was not read. The detailed route under
75 minutes and 30 GB that the closure asks for is not shown.
