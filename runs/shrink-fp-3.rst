=================================================================
Run shrink-fp-3: the top channels and the rows above them blocked
=================================================================

1 Setup
=======

The same four targets as run shrink-fp-2 ran the flow of commit 143f15b at
4 threads under ``nice -n 5``, on the same copied netlist and base
floorplan. The one change is in the shrunk floorplan (shrink-fp-2, section
5): soft placement blockages over the rows above the top macro row (x
1.08 to 248.33 um, y 200.16 um to the core top) and over the four
channels between the top macros, beside the base's channel-mouth
blockages that the floorplan copies. The floorplan log::

    macros_frozen: 11 macros at the base's places, highest edge 200.160 um, 9.630 um below the core top, 10 blockages, rows above and 4 channels of the top row blocked

The stage times were 3 min 4 s for the floorplan (1.1 GB), 16 min 22 s for
global placement (2.2 GB), 38 min 52 s for resizing, detailed placement
and the tree stage (2.7 GB) and 48 min 43 s for global route and its
repair (4.1 GB).

2 Placement
===========

The floorplan check on the placed database passed every target
(utilization 48.48% against 48%). The placement is compared with that of
run shrink-fp-2 in the following table, with the same region query.

.. list-table::
   :header-rows: 1

   * - Figure
     - shrink-fp-2
     - shrink-fp-3
   * - Target density, HPWL
     - 0.5178, 847,477 um
     - 0.5508, 886,603 um (+4.6%)
   * - Least overflowed tiles in the routability passes
     - 6.94%
     - 5.40%
   * - Rows above the top macro row
     - 823 um2, 34.6%
     - 21 um2, 0.9%
   * - Job flops and gate copies of ``u_prefetch.g_job`` above the band
     - 1,302 flops, 93 gate copies in the channels
     - none
   * - North-east and south-east corners
     - 15.5%, 3.8%
     - 19.9%, 12.7%
   * - Band
     - 38.9%
     - 42.6%
   * - 10 um behind the east pins
     - 47.7%
     - 53.4%
   * - Setup after detailed placement, ideal clocks
     - -23.59 ps, TNS -46.6 ps
     - -7.28 ps, TNS -12.0 ps

The logic that left the north rows went into the band and both east
corners, and global placement ended with fewer overflowed tiles than in
the base's run place-9 (5.80%).

3 Tree stage
============

The tree stage's report::

    repaired   slow  setup wns      -1.0 ps  tns         -2.1 ps
    repaired   slow  hold  wns      -4.2 ps  tns         -6.2 ps
    repaired   fast  hold  wns     -47.2 ps  tns       -341.8 ps
    instances 116506 before repair, 130405 after, 13387 hold buffers
    port summary core_clk       mean   539.7 ps, 8 late, 15 moved
    port summary fabric_clk     mean   322.0 ps, 1 late, 0 moved

The eight late core port registers are seven ``u_intake.input_data`` bits
and ``u_packer.g_job[21].id_q[0]``, from +37.1 to +43.4 ps, all inside the
44.4 ps limit. The intake bits stand in the rows and channels that global
placement had left free, where the resizer and the legalizer put them
(``input_data[111]`` at 226.4, 202.2 um). The gate delay edit put buffers
ahead of 57 gate copies (30 in run shrink-fp-2), 21 of them the
coalescer's, and none of their port registers went over the limit this
time. The fabric reset synchronizer's first flop,
``u_fabric_reset_sync.p1``, is at +110.6 ps against the fabric limit of
100 ps. It stands at the south edge (155.0, 4.9 um) beside the scan input
of its chain and is clocked through a wire buffer 100 um away, the case
that the ECO's move of late port registers was written for (run
signoff-w5).

4 Global route
==============

Global route ended with no overflow after 8 extra iterations. The
congestion report of iteration 5 listed 5 gcells, each one over its
capacity, against 80 in run shrink-fp-2::

    M2              715178        332302           46.46%             0 /  0 /  0
    M3             1369078        555616           40.58%             0 /  0 /  0
    M4             1539498        572117           37.16%             0 /  0 /  0
    Total          7727208       2252362           29.15%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1510043 um

The repair at the global-route estimate found 269 setup endpoints (-52.7
ps) and 565 hold endpoints (-38.0 ps, worst at the SI pin of
``u_fabric_reset_sync.p1``), and inserted 40 buffers and 599 hold buffers.
The stage's final report::

    worst slack max -1.81
    tns max -2.53
    hold violation count 0
    max slew violation count 13
    u_intake.g_entry[0].u_gate.u_cell/ENA  320.00  326.29   -6.29 (VIOLATED)
    max cap violation count 0

The 13 pins over 0.32 ns are the enables of the gate copies of
``u_intake.g_entry[0]``, ``u_prefetch.g_job[22]`` and ``g_job[20]`` and two
gates driving them, all within 6.3 ps of the limit. The gate split leaves
each copy at the centre of its registers, and with the intake and the job
registers moved into the band the copies of one gate lie farther apart on
their shared enable net. A slew margin on the stage's repair was not
tried.

The runs are compared in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (grt-9)
     - shrink-fp-1
     - shrink-fp-2
     - shrink-fp-3
   * - Global route overflow, extra iterations
     - 0, 6
     - 7, 30
     - 0, 28
     - 0, 8
   * - Wire length
     - 1,470,657 um
     - 1,621,610 um
     - 1,642,453 um
     - 1,510,043 um
   * - M2 demand over its derated capacity
     - 43.06%
     - not recorded
     - 52.64%
     - 46.46%
   * - Tree stage setup, hold at FF
     - -18.5 ps, -25.1 ps
     - -14.7 ps, -51.9 ps
     - met, -29.8 ps
     - -1.0 ps, -47.2 ps
   * - Core port registers past the mark, over the limit
     - 0, 0
     - 143, not recorded
     - 27, 3
     - 8, 0
   * - Fabric port registers over the limit
     - 0
     - not recorded
     - 0
     - 1 (``u_fabric_reset_sync.p1``)
   * - Setup and hold after the global route's repair
     - -34.7 ps, -4.4 ps
     - not run
     - not run
     - -1.81 ps (TNS -2.53 ps), met
   * - Pins over 0.32 ns at SS after that repair
     - 0
     - not run
     - not run
     - 13, worst 326.3 ps

The picture ``runs/shrink-fp-3.png`` is the demand map of this run's
guides, drawn by ``scripts/congestion_map.py`` from ``route.guide``: one
pixel pair a gcell, the busiest of M2 to M7 as guides per track, from dark
blue to red at 0.8. The macros show as the striped blocks. The busiest
gcells lie along both edges of the band, where the banks' read data enter
it, and at the channel mouths, which the same map drawn from the guides
of run grt-9 shows for the base as well (that map is not kept).

The pin comparison (``make pins`` with ``PINS_BASE_ODB`` at the base's
floorplan database, which holds the same pins and macros as its final
layout, and ``PINS_SHRINK_ODB`` at this run's ``5_1_grt.odb``) passed
every item::

    PASS south_pins: 0 of 109 moved
    PASS east_pins: 0 of 538 moved
    PASS west_pins: 0 of 598 moved
    PASS north_offset: 0 of 216 north pins not 19.440 um lower with the same x, layer and size
    PASS north_order: 216 north pins in the base, 216 in the shrunk revision, 0 out of order
    PASS north_spacing: 0 gaps between neighbours changed
    PASS macros: 0 of 11 macros moved, added, lost or turned
    compare_pins: PASS

5 Not run or not checked
========================

- No detailed route, extraction, ECO or sign-off of ``dte_shrink``; every
  figure is an estimate at placement, tree stage or global route.
- The clock check and the scan enable slews at typical were not read.
- The fabric reset synchronizer's first flop (110.6 ps after the mean
  against 100 ps) and the 13 enable pins over 0.32 ns are open. The ECO's
  move of late port registers and a slew margin on the repair are the
  candidates, and neither ran.
- The reach from the north pins to their first register or gate, now
  across the top macro row, was not measured, nor the port budgets of
  the ``desc_`` and ``ahb_`` paths with the longer wires.
- Sign-off's frozen logic item still fails on the restitched scan order
  (run shrink-fp-1), and ``signoff run signoff/dte_shrink.toml`` did not
  run.
