=====================================================================
Run shrink-route-19: the shrunk revision routed, to GDS and judged
=====================================================================

1 Setup
=======

``make shrink-final SHRINK_CORES=4`` at commit 7ffe9d3, on the shrunk
revision's global route of runs shrink-fp-3 and shrink-grt-12, whose
stamps matched, so only the detailed route, fill and the final report
ran: the detailed route at 12 threads with ``flow/route_rules.tcl`` as in
route-11, the rest at 4. During its first pass a tree stage probe
(cts-probe-19, 2.7 GB, 4 threads) and two timing probes ran beside it;
after that it ran alone. Afterwards, on the routed
layout (``LAYOUT_VARIANT=shrink``): ``make corner-slack``, ``make pins``
against the base's layout of record (the second ECO round of eco-17),
``signoff run signoff/dte_shrink.toml -D layout=shrink`` without
``--record`` (run signoff-s19) and ``make shrink-layout-checks``. The
shrunk revision has had no ECO round, so these judge its routed layout as
the stock flow leaves it. The picture ``runs/shrink-route-19.png`` is the
final report's routing view, copied unchanged.

2 Detailed route
================

The route was clean after seven passes, in 3 h 05 min 22 s of routing and
34 h 37 min of CPU time, at a peak of 47.8 GB for the router (49.0 GB for
the whole command, which pushed about 3 GB into swap). Pin access took
4 min 8 s. Its passes are compared with those of the base's run route-11
in the following table (``DRT-0199`` lines of the logs).

.. list-table::
   :header-rows: 1

   * - Pass
     - route-11, violations after it
     - route-11, elapsed
     - shrink-route-19, violations after it
     - shrink-route-19, elapsed
   * - 0
     - 36,635
     - 52 min 48 s
     - 39,635
     - 44 min 15 s
   * - 1
     - 3,402
     - 1 h 08 min 49 s
     - 3,965
     - 1 h 14 min 29 s
   * - 2
     - 1,725
     - 32 min 37 s
     - 2,398
     - 42 min 27 s
   * - 3
     - 26
     - 13 min 44 s
     - 54
     - 18 min 35 s
   * - 4 and later
     - 1, 1, 0
     - 3 min 18 s
     - 3, 3, 0
     - 5 min 29 s
   * - Whole route
     - seven passes
     - 2 h 51 min 24 s
     - seven passes
     - 3 h 05 min 22 s

The route ended with 1,265,275 um of wire (M2 183,310 um, M3 330,998 um,
M4 316,924 um, M5 166,247 um, M6 253,083 um, M7 14,710 um) and 1,309,516
vias, against 1,231,077 um and 1,275,308 vias in route-11. The stage's DRC
report is empty. Fill and the final report took 15 min 25 s at 6.2 GB.

3 Final report and corner slack
===============================

The project's final report of each corner with its own SPEF::

    slow  setup wns      -6.7 ps  tns        -21.9 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns      -1.2 ps  tns         -2.0 ps

``make corner-slack LAYOUT_VARIANT=shrink``::

    corner_slack: slow  setup worst slack     -6.71 ps
    corner_slack: slow  hold  worst slack      3.39 ps
    corner_slack: fast  setup worst slack    186.53 ps
    corner_slack: fast  hold  worst slack     -1.22 ps

The base's routed layout read +12.93, +5.03, +176.07 and -5.63 ps before
its ECO (route-11, final-11). The stock report counts 213 pins over the
0.32 ns slew limit with the flow's SDC, which leaves ``scan_en`` free; the
worst is ``scan_out_buffer_7/A`` at 432.4 ps. The flow's own drop figures
(5.22% on VDD, 4.69% on VSS) come from its analysis with all M9 pins as
sources, which reads higher than sign-off's on the base as well.

4 Pin comparison
================

``make pins`` with ``PINS_SHRINK_ODB`` at this run's ``6_final.odb`` and
the default base, the layout of record (report written to
``build/pins/pin_comparison_shrink_route.rpt``)::

    PASS pins_added: 0 pins new in the shrunk revision
    PASS south_pins: 0 of 109 moved
    PASS east_pins: 0 of 538 moved
    PASS west_pins: 0 of 598 moved
    PASS pin_edges: 0 base pins on no die edge
    PASS north_offset: 0 of 216 north pins not 19.440 um lower with the same x, layer and size
    PASS north_order: 216 north pins in the base, 216 in the shrunk revision, 0 out of order
    PASS north_spacing: 0 gaps between neighbours changed
    PASS macros: 0 of 11 macros moved, added, lost or turned
    compare_pins: PASS

5 Sign-off ahead of the ECO (signoff-s19)
=========================================

``signoff run signoff/dte_shrink.toml -D layout=shrink --out
build/signoff/shrink-r19`` at commit 5220bb7, without ``--record``, took 45
min 45 s: SIGNOFF FAIL, 25 groups pass, slack, clocks, electrical and record
fail and frozen is open. The failing lines::

    fail logic: 23190 changes: _168222_ (its cell or an input differs), scan_out[0] ... and 23185 more
    fail slew/func/SS: 213 pins over; worst scan_out_buffer_7/A 0.4324 ns (at most 0.32)
    fail slew/func/TT: 120 pins over; worst _165340_/C 0.3638 ns (at most 0.32)
    fail slew/func/FF: 133 pins over; worst _119487_/A 0.3772 ns (at most 0.32)
    fail setup/func/SS: -0.006706 ns (at least 0), u_rob.lookup_tag[1]$_DFF_P_/QN to u_rob.dq_write_slot[1]$_DFF_P_/D; 6 of 52527 endpoints miss
    fail hold/func/FF: -0.004008 ns (at least 0), scan_in[2] to u_packer.g_fifo[2].data_q[141]$_DFF_P_/SI; 4 of 52523 endpoints miss
    fail slew/func/TT: 142.83 ps (at most 60), u_fabric_reset_sync.p1$_DFF_P_/CLK; 5 of 24407 pins over
    error run: runs/signoff.csv has no row for dte_shrink: run once with --record, and commit it

The shift mode reads the same slew and hold lines, and hold at SS and TT
misses by 0.6 and 1.2 ps on the same scan input paths. The 4 hold misses
at FF include one north port path, ``desc_data[109]`` to
``u_intake.input_data[109]`` (-2.1 ps); the setup misses lie in the
reorder buffer and the packer (``u_packer.pass_start[6]`` to
``rotate_data[281]``, -6.1 ps). The frozen logic
item is the pending row ``dte_shrink:frozen:logic`` (design review,
case D1). The record group fails because no run of the shrunk revision has
been recorded yet. Passing groups of note: routing (6 of 6) and drc (3 of
3) on this fresh route, ir with 1.55% on VDD and 1.64% (11.5 mV) on VSS,
which design review case D5 estimated at about 1.31% for the cells and at
most 1.67%, macros (11 of 11), equiv and rtl against the base's synthesized
netlist, power (147.6 mW) and the port skew items of clocks. The slew,
setup and hold misses are the kind that the base's first ECO round
repairs; the shrunk revision has had none.

6 Layout checks
===============

``make shrink-layout-checks LAYOUT_VARIANT=shrink``: the floorplan check
passes on the final database (11 macros at the base's places, highest
macro edge 200.160 um against the limit of 201.790 um, narrowest channel
16.16 um, 1,461 ports on their edges and layers, 1,674 reserved M7 tracks
with no shape on them, 124,855 routed nets, none above M7, 52 chains,
longest 483), and the SLVT share is 3.8% of 122,807 cells. The clock check
fails at typical: the core clock on 20 of 36,197 tree pins (worst 81.4 ps
at ``clkbuf_0_u_rob.u_write_gate.gated_clk_split6/A``, the first buffer
behind a clock gate copy again) and the fabric clock on 5 of 475 (142.8 ps
at ``u_fabric_reset_sync.p1``, the flop at the south edge behind a long
wire, as in shrink-fp-3, section 3). The scan shift simulation flushes all
52 chains.

7 Not run or not checked
========================

- No ECO round of the shrunk revision has run, so its slew, setup, hold and
  clock edge misses stand as routed.
- No run with ``--record``, no views and no pin comparison of a final
  (post-ECO) layout of the shrunk revision exist.
