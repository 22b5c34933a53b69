=======================================================================
Run route-9: detailed route with the leaf clock nets off the rule (stopped)
=======================================================================

``make route`` at commit bdcd574 on the global route result of run grt-9,
12 threads, with ``flow/route_rules.tcl`` taking the double-width clock
rule off the 2,722 leaf clock nets ahead of the router and leaving it on
the 2,179 trunk nets. A global route of the shrunk revision ran beside it
at 4 threads for the first two hours. It was started at 02:23 and stopped
by hand at 04:55, early in its third pass.

Result
======

The following table compares the first two passes with those of runs
route-4 (no clock rule) and route-8 (the rule on every clock net).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-8
     - route-9
   * - First pass, time and CPU time
     - 44 min, 8 h 16 min
     - 1 h 52 min, 20 h 49 min
     - 57 min, 10 h 19 min
   * - Violations after the first pass
     - 41,450
     - 65,113
     - 54,033
   * - Non-rectangular shapes after it (M4, M5)
     - 0, 0
     - 7,714, 4,246
     - 6,011, 3,756
   * - Second pass, time
     - 66 min
     - not reached
     - 81 min
   * - Violations after the second pass
     - 5,370
     - not reached
     - 10,849
   * - Non-rectangular shapes after it (M4, M5)
     - 0, 0
     - not reached
     - 3,929, 2,115
   * - Peak memory
     - 47.8 GB
     - 44.3 GB (first pass)
     - 46.7 GB

Taking the rule off the leaf nets halved the CPU time of the first
pass, but 80% of the non-rectangular shapes stayed, on the trunk nets
alone, and the second pass cleared only 38% of them while it cleared 80%
of every other kind. Without them the second pass left 4,805
violations, fewer than route-4's 5,370.

Cause
=====

The kit's width tables allow M4 and M5 a wire of 0.024 um or of 0.120 um
and up, in steps of 0.096 um, and M6 and M7 one of 0.032 um or of 0.160 um
and up. The clock rule gives 0.048 um on M4 and M5 and 0.064 um on M6 and
M7, widths that the layers do not allow, so a wide wire meets every via
and every narrower segment in an L or T shape. The router can only move
such a shape, not remove it, so these violations would have stood to the
last pass. On M6 and M7 the first pass left 58 such shapes and the second
none, but the widths there are no more legal.

Change
======

``flow/route_rules.tcl`` now also sets the rule's width on M4 to M7 to
each layer's own, so that the trunk nets keep double spacing alone. The
next run, route-10, routes the same database so. The global route keeps
the wider rule, which counts more room for the clock nets than they take.

Not checked
===========

No database was written, so timing was not read. The width tables were
read in the kit's technology LEF (LEF58_WIDTHTABLE of M4 to M7). Whether
the sign-off DRC deck flags a wire of 0.064 um on M6 and M7 was not run.
