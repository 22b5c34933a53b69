=====================================================================
Runs shrink-route-24 and signoff-s24: the shrunk revision of 2feab6e
=====================================================================

1 Setup
=======

The shrunk revision ``dte_shrink`` was routed on the RTL of commit
2feab6e from the global route of run shrink-grt-23, in the build folder
that holds the base's layout of run route-22: ``make shrink-route`` at 12
threads and ``make shrink-final``, at commit 344aefe with the flow
settings of route-22. The whole sign-off of the revision, ``signoff run
signoff/dte_shrink.toml --record``, ran at commit 9b430fa beside ``make
-j3 shrink-views``, and after them ``make shrink-layout-checks``, ``make
shrink-views-check`` and ``make pins``. These are the steps of ``make
shrink-signoff``, run as separate commands. No ECO round was made. The
picture ``runs/shrink-route-24.png`` is the final report's routing view,
copied unchanged.

2 Stages
========

The stages are given in the following table, beside the previous RTL's
run shrink-route-21.

===============================  =========================  =========================
Figure                           shrink-route-21            shrink-grt-23 and
                                                            shrink-route-24
===============================  =========================  =========================
Tree stage hold buffers          22,309                     22,298
Tree stage, setup SS, hold FF    -7.6 ps, -119.2 ps         -2.0 ps, -39.8 ps
Global route overflow            0 after 7 extra            0 after 10 extra
                                 iterations (1,524,522 um)  iterations (1,573,464 um)
After global route repair        -0.21 ps setup, hold met   +0.16 ps setup, hold met
Detailed route                   seven passes, 2 h 41 min   seven passes, 3 h 22 min
Violations after passes 0 to 3   39,086, 4,073, 2,238, 16   41,639, 4,725, 2,715, 61
Peak memory of the route         47.8 GB (49.0 GB command)  47.8 GB (49.0 GB command)
Wire, vias                       1,272,747 um, 1,359,989    1,282,531 um, 1,419,502
Final report, setup at SS        -51.3 ps (8 endpoints)     -27.2 ps (-59.0 ps in all)
Final report, hold               met                        met at SS and FF
===============================  =========================  =========================

The route with fill took 3 h 29 min and the final report 14 min. The
route's first pass took 1 h 19 min, against about 44 min for the base's:
the router held 46 to 48 GB on a machine of 47 GB, and the view checks
and a bench build beside it pushed about 8 GB into swap.

The final report's worst path runs from ``u_rob.lookup_tag[0]`` to
``u_rob.dq_write_slot[5]``. The register's output feeds a repair buffer
tree with fanouts of 9, 65, 27 and 62 along the path. In it a
``BUFx2_ASAP7_75t_SL`` driving 27 loads receives a 169.4 ps edge at the
end of a 50.9 ps wire from a ``BUFx10`` with 65 loads, so the tree alone
takes 332 ps at SS before the compare logic.

3 Sign-off (signoff-s24)
========================

``signoff run signoff/dte_shrink.toml --record`` took 42 min beside the
views (16 min at 3 jobs) and ends SIGNOFF OPEN: 25 groups pass, and
slack, electrical, clocks and frozen fail only on their pending rows.
Record wrote the revision's 56 figures to ``runs/signoff.csv``. The main
figures are given in the following table.

============  ================================================================
Group         Result
============  ================================================================
slack         setup -27.2 ps at SS in ``func``, 5 of 52,531 endpoints, -59.0
              ps in all (``u_rob.lookup_tag[0]`` to
              ``u_rob.dq_write_slot[5]``); +123.3 ps at TT, +179.8 ps at FF;
              hold +15.5 ps at SS, +12.4 ps at TT, +3.9 ps at FF in both
              modes
electrical    1 pin over 0.32 ns at SS in both modes, ``_102715_/B`` at
              320.8 ps; TT and FF pass
clocks        core port registers within 41.8 ps of the mean at SS (limit
              44.4 ps); the fabric reset synchronizer's first register
              ``u_fabric_reset_sync.p1`` 118.2 ps after the fabric mean at SS
              and 105.9 ps at TT (limit 100 ps), 98.9 ps at FF; 30 of 24,410
              register clock pins over 60 ps at TT, worst that register's at
              156.6 ps
frozen        ports and pin order pass; logic reads 23,218 changes, the
              rebuilt scan chains (pending row)
routing       0 rule violations, 0 opens of 133,780 signal nets
drc, lvs      pass
ir            1.66% on VDD (11.6 mV), 1.53% on VSS (10.7 mV at ``u_meta``)
equiv         every output, register and macro input proved equal to the
              synthesized netlist
mutants       28 of 30, and 19 of 20 in control logic, on the testbench of
              commit 9b430fa (run function-24 catches two of the three
              survivors on the later testbench)
============  ================================================================

Power reads 148.8 mW at TT on the workload run, and the standard-cell area
19,952 um2 on a die of 67,775 um2.

Run layout-checks-s24 (``make shrink-layout-checks``) passes the
floorplan check (macros below the strip, pin sides, 1,674 reserved M7
tracks free, 52 chains, longest 483), SLVT at 3.6% of 131,680 cells and
the scan shift of all 52 chains, and fails the clock check: 36 of 36,128
core tree pins over 60 ps at typical (worst 109.4 ps at
``u_rob.g_pool[2].data_q[129]/CLK``) and 2 of 472 fabric tree pins (156.6
ps at ``u_fabric_reset_sync.p1/CLK``).

Run pins-24 (``make pins``) compares the two revisions' final layouts of
this RTL and passes every item. The report's summary lines are:

.. code-block:: text

   PASS outline: base die 321.408 x 230.310 um, shrunk die 321.408 x 210.870 um, strip 19.440 um (expected 72 rows, 19.440 um), west, east and south edges equal
   PASS south_pins: 0 of 109 moved
   PASS east_pins: 0 of 538 moved
   PASS west_pins: 0 of 598 moved
   PASS north_offset: 0 of 216 north pins not 19.440 um lower with the same x, layer and size
   PASS north_order: 216 north pins in the base, 216 in the shrunk revision, 0 out of order
   PASS macros: 0 of 11 macros moved, added, lost or turned

Run views-s24 is ``make -j3 shrink-views``, and run views-check-s24 is
``make shrink-views-check`` after it (24 min, with the SDC check of
commit 9b430fa). The timing models agree with the block within 0.26,
0.18 and 0.12 ps at SS, TT and FF. The SDCs pass in both modes at every
corner, with largest differences of 1.770, 0.316 and 0.179 ps, each the
offset between the SDC's reference register and sign-off's at that
corner (fabric_clk 1.769 ps at SS, core_clk 0.315 ps at TT and 0.178 ps
at FF).

4 Not met and not run
=====================

Setup at SS misses by 27.2 ps on 5 endpoints, all behind the repair
buffer tree of ``u_rob.lookup_tag[0]`` (pending row ``dte_shrink:slack``),
one pin is 0.8 ps over the slew limit at SS (``dte_shrink:electrical``),
and the fabric reset synchronizer's first register is late and slow
(``dte_shrink:clocks``, ``clock_checks``). The previous RTL's layout of
the revision (shrink-route-21) missed setup by 51.3 ps and slew on 4 pins,
and its synchronizer register stood 182.3 ps after the fabric mean. No
ECO round was made on this layout or on the base's (route-22): an ECO
route sweeps the whole die at about 47 GB (runs route-5 and eco-17), so
it cannot run beside another route, and none fitted in this session
after the shrunk route.

A probe of the final database at SS (the project's SS libraries, the
view's SS parasitics and the ``func`` SDC) read two causes.
``u_fabric_reset_sync.p1`` stands at the south edge (203.1, 3.0 um)
beside its chain's scan input, and its clock net ``net20588`` is driven
by the repair buffer ``wire20589`` 142 um to the north (211.2, 144.7 um),
whose only other load is ``u_config_handshake.u_acknowledge_sync.stage1``
beside it. The register's clock pin reads 158.8 ps of slew there, while
the synchronizer's other two registers have the tree clone
``cts_clock_clone_135`` beside them (12.3 ps). The slew pin ``_102715_/B``
is an AO21x1 input on the path from ``u_rob.fetch_forward`` to
``u_rob.line_data[95]``, driven by the NOR2x1 ``_102714_`` on 23.5 fF, a
long wire to its one load. Neither has been repaired.
