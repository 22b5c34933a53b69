=====================================================================
Run signoff-b11: whole sign-off of the routed base layout of route-11
=====================================================================

1 Setup
=======

``signoff run signoff/dte.toml -D layout=base --out build/signoff/base-11``
at commit e2c8604 on the final layout of runs route-11 and final-11 (RTL
of commit a67d4f7), both modes, every group, 43 min 4 s at a peak of
17.7 GB, beside the ECO's repair of run eco-11. It was run without
``--record``, so ``runs/signoff.csv`` keeps the figures of signoff-w6.
``make layout-checks LAYOUT_VARIANT=base`` followed (run
layout-checks-b11).

2 Results
=========

The command's last line::

    SIGNOFF FAIL dte (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record group fails because the worst setup slack (+12.9 ps) is no
longer the recorded -6.1 ps of signoff-w6, which is the expected result of
a run without ``--record`` on a new layout. The groups are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or note
   * - lock, size, structure, placement, design, coverage, bench, grid, equiv, crossings, mutants, macros, parasitics, rtl, corners, gatesim, lvs, power, drc, ir, routing, exceptions, constrained, sdc, goals
     - pass
     - 100,277 synthesized cells, 122,623 placed, 48.2%; power 147.9 mW;
       IR drop 1.55% (10.9 mV); 0 router violations; mutants 29 of 30
   * - slack
     - open
     - setup met at every corner, worst +12.9 ps at SS in func
       (``u_packer.pass_start[0]`` to ``u_packer.rotate_data[6]``); hold
       -5.63 ps at FF in both modes, 5 of 52,522 endpoints, -17.7 ps in
       all, worst ``u_tag_ring.ring_tail[6]`` to ``u_request.req_tag[6]``
   * - electrical
     - open
     - 37 pins over 0.32 ns at SS, worst ``_101976_/B`` at 0.3941 ns and
       ``u_rob.line_data[443]/SI`` at 0.3803 ns; 36 at FF, worst
       ``_157365_/A1`` at 0.3381 ns; none at TT (worst 0.3197 ns)
   * - clocks
     - open
     - 16 of 24,407 register clock pins over 60 ps at TT, worst
       ``u_fabric_reset_sync.release_meta`` at 117.5 ps; port skew met
       (core 44.1 ps against 44.4 ps at SS, fabric 36.6 ps against 100 ps)
   * - record
     - fail
     - setup figure changed from the record, see above

The setup miss of signoff-w6 at ``u_packer.fill[0]`` is gone with the RTL's
copied fill registers. The hold misses start at the tag ring and end at
the request registers, whose clock arrives through
``cts_clock_clone_83`` with a 108.3 ps edge (final-11).

3 Flow and sign-off timing
==========================

``make corner-slack LAYOUT_VARIANT=base`` prints the flow's unclamped
worst slack on the same layout. It is compared with sign-off's in the
following table.

======  ======  =========  ============  ==========
Corner  Check   Flow (ps)  Sign-off (ps)  Difference
======  ======  =========  ============  ==========
SS      setup   +12.93     +12.93         0.0
SS      hold    +5.03      +1.81          3.2
FF      setup   +176.07    +178.11        2.0
FF      hold    -5.63      -5.63          0.0
======  ======  =========  ============  ==========

The flow agrees with sign-off within 5 ps at both of its corners. The
flow has no typical corner, so TT (setup +123.1 ps, hold +4.3 ps) is read
by sign-off alone.

4 Layout checks (layout-checks-b11)
===================================

The floorplan check passes on the final database (52 chains, longest 483
flops, 0 shapes on reserved tracks), the SLVT share is 3.9%, and the scan
shift simulation flushes all 52 chains of the final netlist. The clock
check fails at typical in both modes::

    FAIL clock_slew/core_clk/func/typical: worst 115.6 ps at cts_clock_clone_74/A, 23 of 36211 tree pins over 60 ps
    FAIL clock_slew/fabric_clk/func/typical: worst 117.5 ps at u_fabric_reset_sync.release_meta$_DFF_PN0_/CLK, 4 of 469 tree pins over 60 ps

Core insertion at typical is 295.7 to 432.8 ps (skew 137.1 ps). The worst
core pins are on nets that the tree stage's clones drive after long wires.
The ECO's clock edit splits such nets on the extracted wires (eco-11).

5 Not checked
=============

The views of this layout were not built, and the four-state check was not
run on it. The clock check's fabric miss at ``u_fabric_reset_sync.release_meta``
is on a net that the ECO's split list of eco-11 does not name. The final
netlist shows why: the synchronizer's two flops (``p1`` and
``release_meta``) share ``net20730``, which the repair's wire buffer
``wire20731`` drives from ``clknet_4_8_0_fabric_clk_regs``, and the ECO's
split moves the farther half of a net's loads only when that half holds two
or more, so a net with two loads is never split. The buffer stands at (189.7,
106.1 um), ``p1`` at (179.2, 57.0 um) and ``release_meta`` at the south
edge at (162.1, 3.5 um), 130 um of Manhattan distance from it. A clone
beside ``release_meta`` would leave the same wire at its own input, so the
fix lies in where the flops stand. It has not been made.
