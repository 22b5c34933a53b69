===================================================================
Runs route-4 and final-4: the ECO layout of eco-6 routed and to GDS
===================================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--record`` at commit e2b3ad4 (one command,
started 13:07): every stage from synthesis to the base layout's final
report was up to date by its content stamps (runs synth-7 to final-3,
built from an empty build folder), the ECO's repair had been run as
eco-6 on the same inputs, so the command began with the ECO variant's
detailed route at 12 threads, then fill, the final report with the
project's post-report hook at 8 threads, the GDS, the hand-off views,
the sign-off command (run signoff-w6) and the layout checks. The picture
``runs/route-4.png`` is the stock final report's routing view
(``final_routing.webp.png``), copied unchanged.

2 Detailed route (route-4)
==========================

Every signal wire had been removed by the ECO and the guides kept, so
the router routed the whole die again (12 threads, peak 47.8 GB, under
1 GB of it in swap):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 28,721
     - about 36 min
   * - 1
     - 4,279
     - 1 h 06 min 11 s
   * - 2
     - 2,657
     - 41 min 10 s
   * - 3
     - 86
     - 20 min 03 s
   * - 4
     - 10
     - 5 min 16 s
   * - 5
     - 0
     - 6 min 42 s

Clean after six passes in 3 h 03 min 34 s of routing (route-3: seven
passes, 2 h 33 min 31 s), 1,225,145 um of wire and 1,352,928 vias; the
stage's DRC report (``5_route_drc.rpt``) is empty.

3 Final report (final-4)
========================

Timing with the extracted parasitics, from the post-report hook's corner
report (``6_final_corners.rpt``, SPEF read for each corner)::

    slow  setup wns       0.0 ps  tns          0.0 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns       0.0 ps  tns          0.0 ps

against setup -50.6 ps and hold -1.4 ps on the route-3 layout (final-3).
From the stock report (``6_finish.rpt``): worst slack 20.0 ps, core_clk
minimum period 868.80 ps against 888.8 ps, fabric_clk 1648.35 ps against
2000 ps. The worst core setup path runs from
``u_rob.pool_bank_match[3]`` to ``u_rob.write_data_q[434]`` (20.00 ps);
the worst hold path from ``u_status_handshake.held_data[96]`` to
``u_counters.g_counter[3].low_seen[2]`` (4.99 ps). The stock slew check
lists 3 signal pins over 320 ps at SS in the flow's SDC (``scan_en``
held at 0), none on the scan enable tree::

    _110987_/A                            320.00  345.54  -25.54 (VIOLATED)
    u_prefetch.g_job[19].stored[43]$_DFF_P_/SI  320.00  344.81  -24.81 (VIOLATED)
    u_request.request_line[29]$_DFF_P_/QN  320.00  344.18  -24.18 (VIOLATED)

The ECO's own estimate had read slew met; these three nets were not
edited by it and read slower after the new route.

Cells (the stock cell type report, fill excluded): 134,894 with 8,857
taps and 11 macros; standard-cell area 19,272.8 um2 without fill,
taps and macros (route-3: 19,148.9 um2). Design area 35,373 um2 with the macros,
49% of the core. The flow's own IR estimate (SS, stock activity, every
M9 shape fed) reads 3.85% on VDD and 4.21% on VSS; sign-off's IR group
is the figure that counts (run signoff-w6).
