===================================================================
Runs route-3 and final-3: the second RTL change routed and to GDS
===================================================================

1 Setup
=======

``make final`` at commit 46a5308 (flow of commit 2379462, RTL of commit
eb83071) on the global route result of run grt-7: the stock detailed
route at 12 threads, fill, the final report with the project's
post-report hook at 8 threads, and the GDS. Detailed route started at
07:55 and the GDS was written at 10:46. The picture ``runs/route-3.png``
is the stock final report's routing view (``final_routing.webp.png``),
copied unchanged.

2 Detailed route (route-3)
==========================

The router's passes, from its log (12 threads, peak 47.8 GB in the
router and 49.0 GB for the stage, up to 2 GB of it in swap):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - 0
     - 40,662
     - about 36 min
   * - 1
     - 5,538
     - about 54 min
   * - 2
     - 3,268
     - 30 min 48 s
   * - 3
     - 97
     - 15 min 14 s
   * - 4
     - 13
     - 9 min 34 s
   * - 5
     - 11
     - 43 s
   * - 6
     - 0
     - 6 min 57 s

Clean after seven passes in 2 h 33 min 31 s of routing (2 h 38 min 36 s
for the stage, against 3 h 23 min for route-2), 1,221,575 um of wire and
1,345,213 vias. The router's antenna check reports no violation
(``drt_antennas.log``).

3 Final report (final-3)
========================

Timing with the extracted parasitics, from the post-report hook's corner
report (``6_final_corners.rpt``, SPEF read for each corner)::

    slow  setup wns     -50.6 ps  tns       -347.3 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns      -1.4 ps  tns         -2.4 ps

The worst setup path, from the stock report (``6_finish.rpt``), runs from
``u_rob.fetch_bank[1]`` through the fan-out of the line select to
``u_rob.line_data[427]``::

    504.57 ^ u_rob.fetch_bank[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    ...      place20133/Y (BUFx5), 37 loads, 44.9 fF
    828.92 ^ place20127/Y (BUFx5_ASAP7_75t_L), 45 loads, 56.7 fF
    925.17 ^ _098949_/A (NAND2x1_ASAP7_75t_L)     slew 309.8 ps, 96.3 ps of wire
    1049.23 v _098949_/Y (NAND2x1_ASAP7_75t_L)    slew 238.6 ps into 23.2 fF
    1322.98 ^ _098954_/Y (AO21x1_ASAP7_75t_L)     slew 233.3 ps into 18.3 fF
    1338.12 ^ u_rob.line_data[427]$_DFF_P_/D
                                -50.60   slack (VIOLATED)

The global route's estimate had read -4.68 ps at its worst endpoint
(run grt-7); with extracted wires the select's last buffer stage and the
single-drive gates behind it are slow: two nets of 23 and 18 fF driven
by x1 cells, and 96 ps of wire on one branch of the 45-load net. These
are the endpoints that the ECO's setup repair on the extracted database
is for; the tree stage's register clock pin ``u_rob.fetch_bank[1]/CLK``
is itself behind a split clone (``cts_clock_clone_129``, 62.4 ps of slew
at SS).

The stage's report also lists 121 pins over the kit's slew limit of
0.32 ns, all on the scan enable tree (worst 525.7 ps at
``u_rob.g_pool[3].data_q[437]/SE``), as at global route (run grt-7,
section 4).

Size: 133,751 cells without fill, 8,857 of them taps; 19,148.9 um2 of
standard cells without taps, 35,249 um2 with the macros and taps, 48% of
the core. The stock power report at SS: 293 mW in all, 34.4 mW of it in
the clock network. The flow's own drop estimate at SS with stock
activity, fed at every M9 shape: VDD 3.85% (24.26 mV), VSS 4.20%
(26.45 mV); it is not the sign-off figure.

Against runs route-2 and final-2 (RTL of commit c4e6586, the tree
stage without port-register alignment): setup -50.6 ps against
-25.0 ps, hold -1.4 ps against -3.8 ps, 121 slew pins against the 65
that sign-off counted on route-2.
