=====================================================================
Run route-8: detailed route of the grt-9 layout (stopped after pass 0)
=====================================================================

``make route`` at commit 8595cb3 on the global route result of run
grt-9 (RTL of commit a67d4f7, the flow of runs place-8 to grt-9), 12
threads, beside a placement run of the shrunk revision at 4 threads and
two view sessions at 1 thread each. It was started at 00:25 and stopped
by hand at 02:22, in its second pass.

Result
======

Pin access took 5 min 11 s. The first pass took 1 h 52 min, against 44
min in run route-4, and left 65,113 violations, against 41,450. Its CPU
time was 20 h 49 min, against 8 h 16 min, so the contention beside it
accounts for little of the difference. The violations of both first
passes are compared by rule and layer in the following table.

.. list-table::
   :header-rows: 1

   * - Rule
     - route-4 (M2, M3, M4, M5)
     - route-8 (M2, M3, M4, M5)
   * - Non-rectangular shape (Rect Only)
     - 0, 0, 0, 0
     - 0, 0, 7,714, 4,246
   * - Metal spacing
     - 930, 2,690, 1,066, 284
     - 1,075, 1,764, 6,308, 1,624
   * - Short
     - 3,364, 1,051, 803, 354
     - 4,223, 1,537, 2,560, 771
   * - End-of-line keep-out
     - 10,776, 1,327, 1,181, 210
     - 9,117, 1,206, 3,048, 500
   * - Cut spacing, V3 and V4
     - 456, 487
     - 1,790, 1,396
   * - Total, every layer
     - 41,450
     - 65,113

M2, where route-4 had most of its violations, has 1,659 fewer
end-of-line violations after the pin-access adjustments. The increase is
on M4 and M5 and their vias, where the clock nets start. The flow of
grt-9 gives every clock net twice the width and spacing on M4 to M7, and
the flow of route-4 set no such rule. The wide leaf wires meet the vias
down to the register clock pins in L and T shapes, which the kit's M4 and
M5 rules forbid.

Change
======

``flow/route_rules.tcl`` runs ahead of the detailed router and takes the
rule off every clock net that drives a register, gate or SRAM clock pin
(2,722 leaf nets). The 2,179 trunk nets, which drive only tree buffers,
keep it. The global route result is unchanged, so the guides still carry
the rule's spacing. The next run, route-9, routes the same database so.

Not checked
===========

The route was stopped before it wrote a database, so neither timing nor
the clock slew on wide wires was read. How many of the violations lie on
trunk nets was not counted.
