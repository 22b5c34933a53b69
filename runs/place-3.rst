===========================================
Runs place-3 and place-4: last placed paths
===========================================

1 Setup
=======

Both runs take the flow of commit ac91bba through detailed placement
(``make place``, then the ORFS ``place`` target), 8 threads, at the SS corner
with placement parasitics, scan flops, clock gates, 5% OCV and the
specification's uncertainty. place-3 is the RTL of commit 906b831, whose
reorder buffer and packer take their 512-bit selects from registered compares
and a one-hot FIFO pointer.

2 place-3
=========

Four endpoints failed. Report lines (``3_detailed_place.rpt``)::

    tns max -133.92
    worst slack max -65.98
    Startpoint: cpl_tag[2] (input port clocked by core_clk)
    Endpoint: u_rob.cpl_match[0]$_SDFF_PP0_
      445.00  445.00 ^ input external delay
      119.18  564.18 ^ cpl_tag[2] (in)
      ...     nine gates of compare and pass-count shift
              -65.98   slack (VIOLATED)

The cut of commit 906b831 had moved the completion register's compares ahead
of the register, so the completion port, with its 445 ps of outside delay, fed
an 8-bit compare and the late pass-count shift before its first flop. That
also broke the rule that every port is registered next to its pin. Commit
ede7b5a stores the raw compares and the pass count in flops and shifts them a
cycle later.

3 Results
=========

The table compares the placed runs of the base revision.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (43ada33)
     - place-3 (906b831)
     - place-4 (ede7b5a)
   * - core_clk WNS
     - -48.4 ps
     - -66.0 ps
     - +8.25 ps
   * - core_clk TNS
     - -6.68 ns
     - -0.134 ns
     - 0
   * - Failing endpoints
     - 273
     - 4
     - 0
   * - Placed cells, taps apart (taps)
     - 107,996 (8,889)
     - 102,748 (8,857)
     - 102,118 (8,857)
   * - SLVT share
     - 3.1%
     - 3.8%
     - 3.9%
   * - Die
     - 322.9 x 231.4 um
     - 321.4 x 230.3 um
     - 321.4 x 230.3 um

place-4 meets setup at placement with 8.25 ps to spare, against the plan's
target of -44 ps. The floorplan check passes (utilization 44.27%, 52 chains of
at most 481 flops), and so does the placement check (no unconnected supply pin).
Hold before the clock tree, with ideal clocks, is -16.7 ps at a macro input.

4 Not checked
=============

No clock tree, routing or hold repair was run on these netlists.
