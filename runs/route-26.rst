========================================================================
Runs route-26 and signoff-b26: the base rebuilt with its threshold swaps
========================================================================

1 Setup
=======

The base revision of the RTL of commit 2feab6e was built on a new
machine from an empty build folder by one command, ``make -j3 signoff
SIGNOFF_FLAGS=--record``, at commit fc9d7ec: synthesis to global route at
8 threads, the detailed route with fill at 12 threads, the final report,
the threshold swap stage (Cosenza-DTE Specification, section 9.10) and the
final report and GDS of the swapped layout (variant ``base_vt``), then
side by side the whole sign-off with ``--record`` (run signoff-b26), the
views and their checks (views-26, views-check-26), the layout checks
(layout-checks-26) and the four-state check. Once the base's floorplan was
written, ``make shrink-grt`` ran beside it at 8 threads as a separate
command (run shrink-grt-26), and the CI run ci-26 ran beside the detailed
route at the lowest scheduling priority. No ECO round was made. The flow
settings are those of route-22.

The routed layout repeats run route-22 exactly: the same synthesized cell
count, hold buffers, global route wire length, router violations after
each pass, wire length and via count, and the final report's routing view
is byte for byte the picture ``runs/route-22.png``, which is therefore
not committed again.

2 Stages
========

The stages are given in the following table.

===============================  =========================  =========================
Figure                           route-22                   route-26
===============================  =========================  =========================
Tree stage hold buffers          22,645                     22,645
Global route overflow            0 (1,467,219 um)           0 (1,467,219 um)
Detailed route                   seven passes, 2 h 27 min   seven passes, 2 h 25 min
Violations after passes 0 to 3   36,454, 3,517, 1,745, 40   36,454, 3,517, 1,745, 40
Peak memory of the route         48.2 GB                    47.8 GB
Wire, vias                       1,220,946 um, 1,317,951    1,220,946 um, 1,317,951
Final report, setup              -5.4 ps                    -5.4 ps, +2.4 ps after swaps
===============================  =========================  =========================

Synthesis to global route took 1 h 10 min (synthesis 3 min, global route
30 min), beside run shrink-grt-26 from the floorplan on. The detailed route took
2 h 25 min, fill 18 s, the final report 14 min, the swap stage 5 min in
``func`` and 5 min in ``shift`` (each loading the database and its
parasitics at three corners), and the swapped layout's final report and
GDS 15 min.

The swap stage read the routed layout's extraction at SS, TT and FF:

.. code-block:: text

   before  setup    -5.4 ps (2 below 0)  hold    -1.4 ps (1 below 0)  clock pins over 58 ps and pins over the maximum transition: 10
   swap place16061 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL: -5.4 ps -> 13.7 ps
   swap place15011 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL: -3.6 ps -> 12.5 ps
   swap clkbuf_1_0__f_u_coalesce.g_line[0].line_clk_split5 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: -1.4 ps -> -0.2 ps
   swap clkbuf_0_u_coalesce.g_line[0].line_clk_split5 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: -0.2 ps -> 0.7 ps
   swap u_coalesce.g_line[0].u_gate.u_cell_split5 ICGx1_ASAP7_75t_L -> ICGx1_ASAP7_75t_SL: 0.7 ps -> 2.6 ps
   after   setup     2.4 ps (0 below 0)  hold     2.6 ps (0 below 0)  clock pins over 58 ps and pins over the maximum transition: 10
   5 swaps kept, 4 undone

In ``shift`` it kept no swap (3 undone), with hold at +2.6 ps. The ten
register clock pins over 58 ps at the worst corner (SS) stay: the fabric
reset synchronizer's ``p1`` (109.7 ps), ``release_meta`` (135.8 ps) and
``release_sync`` (84.8 ps), ``u_rob.dq_write_data[103]`` and ``[115]``
(84.0 ps), ``u_rob.lookup_tag[0]`` (73.7 ps) and ``[5]`` (69.9 ps), the
clock gates ``u_rob.u_forward_gate.u_cell_split19`` (89.4 ps) and
``u_rob.u_held_gate.u_cell_split19`` (89.8 ps) and ``split12`` (59.5 ps).
No leaf driver swap brings any of them within the limit. The swapped
layout's final report reads a worst setup slack of +2.37 ps, against
-5.43 ps before the swaps.

The shrunk revision (run shrink-grt-26) went from floorplan to global
route in 1 h 09 min and repeats run shrink-grt-23: 22,298 hold buffers,
1,573,464 um of global route wire with no overflow and +0.16 ps of setup
after repair with hold met. Its detailed route was not run, since the two routes take about 48 GB
each and the shrunk one did not fit in the session after the base's.

3 Sign-off (signoff-b26)
========================

``signoff run signoff/dte.toml --record`` took 48 min beside the views
and their checks, the layout checks and the four-state check, and ends
SIGNOFF FAIL: 26 groups pass, clocks is open on its pending row, and
slack fails on one item alone, the pending row ``dte:slack`` under which
nothing failed any more ("remove the row"), which is then removed. Record
wrote the revision's 56 figures to ``runs/signoff.csv``; against run
signoff-b22 only setup slack (-5.432 to +2.371 ps), hold slack (-1.355 to
+2.648 ps) and power (148.338 to 148.339 mW) changed. The main figures
are given in the following table.

============  ================================================================
Group         Result
============  ================================================================
slack         setup +2.4 ps at SS in ``func``, met at TT and FF; hold +19.0
              ps at SS, +16.5 ps at TT and +2.6 ps at FF in both modes;
              worst setup in ``shift`` +1,986 ps at SS
electrical    no pin over 0.32 ns, worst ``scan_out_buffer_3/A`` at 316.5 ps
              at SS
clocks        7 of 24,410 register clock pins over 60 ps at TT in both
              modes, worst ``u_fabric_reset_sync.release_meta/CLK`` at
              133.6 ps (pending row); port skew passes
ir            1.61% on VDD and 1.65% on VSS
routing, drc  pass, and lvs, equiv, rtl and gatesim pass on the swapped
              netlist
============  ================================================================

Run views-26 (``make views``) and views-check-26 (``make views-check``)
ran inside the command, 44 min together. The timing models agree with
the block within 0.22, 0.15 and 0.11 ps at SS, TT and FF, and the SDCs
pass in both modes at every corner, with largest differences of 0.862,
1.392 and 1.125 ps, each within the measured offset between the SDC's
reference register and sign-off's plus 0.1 ps. The four-state check
passes (911 clock samples).

Run layout-checks-26 (``make layout-checks`` inside the command) passes
the floorplan check (11 macros, 1,461 pins, 1,674 reserved M7 tracks
free, 134,334 routed signal nets, 52 chains, longest 483) and SLVT at
3.6% (4,707 of 132,243 cells), and fails the clock check as before the
swaps: 12 of 36,455 core tree pins over 60 ps at typical (worst 80.3 ps
at ``u_rob.u_held_gate.u_cell_split19/CLK``) and 4 of 470 fabric tree
pins (133.6 ps at ``u_fabric_reset_sync.release_meta/CLK``). Its scan
shift check failed there to compile the swapped netlist: the clock gate
``u_coalesce.g_line[0].u_gate.u_cell_split5`` is now an
``ICGx1_ASAP7_75t_SL``, which the kit's Liberty leaves without a function
and the bench had no model for. With the SLVT clock gates modelled as the
LVT ones (commit eb1eb57), ``make scan-shift`` flushes all 52 chains on
the swapped netlist (5 min) and ``make scan-shift-selftest`` still fails
the copy with two scan inputs swapped.

With the row removed, ``signoff run signoff/dte.toml --only slack,clocks``
on the same layout (run signoff-b26s, not recorded) passes slack, 39 of 39
items, and leaves clocks open on its pending row, 14 of 16 items:
SIGNOFF PARTIAL, since the other groups were not run in it.

4 Not met and not run
=====================

The clocks group and the project's clock check stay open (pending rows
``dte:clocks`` and ``clock_checks``). The shrunk revision was not routed
again and its swap stage was not built; its sign-off record stays that of
run signoff-s24, of its layout before the swap stage, and the pin
comparison was not run again. No ECO round that moves a cell or a wire
was made.
