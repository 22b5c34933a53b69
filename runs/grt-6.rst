=====================================================================
Runs place-6, cts-6 and grt-6: the changed RTL to global route
=====================================================================

1 Setup
=======

``make grt`` from an empty build folder at commit 838c27e: the RTL of
commit c4e6586 (completion and skid registers loaded from registered state),
the clock-gate delay chains and clock-net splits of ``flow/clock_edits.tcl``
in the post-tree hook, 8 threads. Times are the stages' own
``Elapsed time`` lines.

An earlier pass of the same RTL (runs place-5, cts-4 and grt-4, on the
machine that this one replaced) ran without the gate delay in the post-tree
hook. Its logs went with that machine; the figures below are from notes
taken while it ran. It is the reason for the delay chains.

2 Results
=========

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other figures
   * - place-5
     - detailed placement, ideal clocks
     - -6.5
     - -16.8
     - utilization 44.23%, cell area 16,372 um2
   * - cts-4
     - tree and repair, no gate delay
     - -63.6, at the pool-gate enables
     - -28.8
     - 13,966 hold buffers, 130,446 instances
   * - grt-4
     - global route and repair, stopped by hand
     - -110.3 at the estimate (774 endpoints), -79 when stopped
     - not reached
     - 0 overflow after 6 extra iterations, 1,447,533 um
   * - place-6
     - detailed placement, ideal clocks (13 min for global placement)
     - -6.5
     - -16.8
     - 110,186 cells, 16,372.2 um2: the same as place-5
   * - cts-6
     - tree and repair in the post-tree hook (30 min)
     - -23.0 (TNS -44.0 ps)
     - -29.9 at FF (TNS -1.76 ns), -22.4 at SS
     - 130,814 instances; the resizer's line: 8,000 hold buffers inserted;
       instances named ``hold*``: 14,133
   * - grt-6
     - global route and repair (47 min)
     - -21.9 at the estimate, 10 endpoints, -72 ps in all
     - +7.0 at the estimate (10 ps margin met, 953 buffers more)
     - 0 overflow after 8 extra iterations, 1,447,615 um;
       132,351 cells, 19,261 um2, 48.19% of the core

Place-6 repeats place-5 to the last figure, so the placement is repeatable
at a fixed thread count.

3 The tree (cts-6)
==================

The post-tree hook's report ``4_cts_repair.rpt``, cut to its totals::

    tree       slow  setup wns    -844.7 ps  tns    -148305.7 ps
    tree       fast  hold  wns     -79.9 ps  tns     -80154.9 ps
    gate delay slow  setup wns     -23.9 ps  tns        -26.1 ps
    repaired   slow  setup wns     -23.0 ps  tns        -44.0 ps
    repaired   slow  hold  wns     -22.4 ps  tns        -32.5 ps
    repaired   fast  hold  wns     -29.9 ps  tns      -1759.3 ps
    instances 116099 before repair, 130814 after, 14133 hold buffers
    200 clock buffers and driver clones

The first setup repair after the tree ended at -63.3 ps, at the copies of
the pool gates (``u_rob.g_pool[1].u_pool_gate.u_cell_split1/ENA``), the
same miss as in cts-4. The delay chains then put 180 BUFx4 ahead of 111
gate copies: two to four on each pool-gate and write-queue copy whose
enable missed by 10 to 63 ps, one on gates with less than 15 ps. Fifteen
leaf nets were split by a clone of their driver, and five SRAM clock pins
over 55 ps got a clone beside the pin (``u_rob_lo_2`` at 162.4 ps, the
worst). The second setup repair found 2 endpoints left, against 347 before.

4 Global route (grt-6)
======================

Congestion, from the router's final report (0 overflow on every layer)::

    Layer         Resource        Demand        Usage (%)
    M2             1359776        477717           35.13%
    M3             2057639        634396           30.83%
    M4             1561445        450319           28.84%
    M5             1880249        201389           10.71%
    M6             1366942        330245           24.16%
    M7             1078878         27416            2.54%

The stage's repair started at -65.1 ps over 770 endpoints with the global
route's estimate and ended at -21.9 ps over 10. The worst setup endpoints
with that estimate, from a session on ``5_1_grt.odb``::

    u_rob.cpl_match_raw[3]$_SDFF_PP0_/D                    -21.91
    u_rob.cpl_match_raw[2]$_SDFF_PP0_/D                    -15.36
    u_rob.g_pool[2].u_pool_gate.u_cell_split7/ENA          -11.87
    u_rob.g_pool[3].u_pool_gate.u_cell_split14/ENA         -11.17
    u_rob.g_pool[2].u_pool_gate.u_cell_split4/ENA           -8.40
    u_packer.rotate_data[426]$_DFF_P_/D                     -6.95
    u_packer.rotate_data[42]$_DFF_P_/D                      -4.32

The worst path starts at the ``cpl_tag[2]`` port (445 ps budget, counted
from the mean clock arrival of 593.2 ps) and runs through six gates of
the tag compare; its register is clocked at 504.8 ps, 88 ps ahead of the
mean, which is the whole miss. The pool-gate copies still miss by up to
12 ps after their chains; the packer's rotate registers miss by up to 7 ps.
Hold is met at both corners with the estimate (worst +7.0 ps at
``u_packer.pass_data[94]/SI``).

5 Judgement
===========

With no overflow and 22 ps left on 10 endpoints, detailed routing was
started (run route-2). The earlier routed layout came out 54 ps better
after routing than its global-route estimate (runs grt-3 and final-1).
What is left is for the ECO: a delay on the clock pins of the two
``cpl_match_raw`` registers toward the mean arrival, and the pool-gate
chains again with the extracted wires.
