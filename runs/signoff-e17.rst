=====================================================================
Run signoff-e17: whole sign-off of the second ECO round's layout
=====================================================================

1 Setup
=======

``signoff run signoff/dte.toml -D layout=eco2 --record --out
build/signoff/eco2`` at commit 2a96d47, on the second ECO round's layout
of run eco-17, both modes, every group, alone on the machine: 1 h 04 min
34 s at a peak of 14.8 GB, of which the routing group took 20 minutes
after the others. With ``--record`` it wrote this layout's figures into
``runs/signoff.csv`` in place of signoff-e14's. The configuration's
default layout is the second round's since the commit that records this
run.

2 Results
=========

The command's last line::

    SIGNOFF OPEN dte (not signed off): 24 passed; open: routing, drc, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or note
   * - lock, size, structure, placement, design, coverage, bench, grid, equiv, mutants, lvs, gatesim, rtl, crossings, power, macros, parasitics, electrical, corners, ir, constrained, exceptions, sdc, goals
     - pass
     - power 148.5 mW; IR drop 1.55% (10.9 mV); utilization 48.4%;
       mutants 29 of 30; no pin over 0.32 ns at any corner
   * - slack
     - open
     - setup -31.4 ps at SS in func on 4 endpoints (``u_rob.lookup_tag[0]``
       to ``u_rob.credit_owed[3]``, 99.1 ps in all); hold -8.7 ps at SS on
       1 endpoint, -7.8 ps at TT on 3 and -10.2 ps at FF on 31 (132.9 ps
       in all), worst ``u_tag_ring.ring_tail[7]`` to ``u_request.req_tag[7]``,
       the same in both modes
   * - clocks
     - open
     - port skew: 9 of 1,352 core port registers over the limit at SS,
       worst ``u_request.req_tag[5]`` 87.2 ps after the mean against
       44.4 ps (3 at TT, 59.9 ps; 1 at FF, 44.8 ps); register clock-pin
       slew passes
   * - drc
     - open
     - in the deck's 159 windows, 21 M2 and 86 M3 corner-to-corner
       spacings (M2.S.6, M3.S.6) and 2 M4 spacings (M4.S.2) at
       (50.6, 225.9) um
   * - routing
     - open
     - 381 router rule violations: corner spacing 117 on M2, 231 on M3
       and 6 on M4, end-of-line keep-out 21 and end-of-line spacing 6 on
       M4

Against the first round's layout (signoff-e14), hold went from -69.8 ps
at SS and -43.3 ps at FF on 105 endpoints to -8.7 ps and -10.2 ps on 31,
port skew from 26 registers at 145.7 ps to 9 at 87.2 ps, the last
register clock pin over 60 ps at TT passed, and setup went from -23.6 ps
on 9 endpoints to -31.4 ps on 4. The router rule violations went from 287
to 381, the DRC corner spacings from 75 to 107.

3 Diagnosis
===========

Slack: eco-17, section 4. The setup path launches through the first
round's buffer halfway to ``cts_clock_clone_72`` on the output of the
completion gate copy ``u_rob.u_cpl_gate.u_cell_split10``, and the first
round's buffer halfway on the root's input lies ahead of the gated tree
and not of the register tree that captures. Each round times the clock
nets that it edits with wire loads, so each round's clock edits are read
correctly only by the next.

Routing and DRC: the violations were read against the held listings of
both rounds. Of the 381, 174 lie between a net that the second round held
and one that it routed, 8 between two nets that it routed, and 199
between two nets that it held; each of these 199 pairs is a net that the
first round held and one that it routed, so they are the first round's
violations (253 of that kind in signoff-e14), kept by the second round's
holding. The held route's blind spot therefore adds up from round to
round. The router's incremental pass does not find them either: the rule
repair probe of eco-17 (section 5), on this round's restored route with
every net as ordinary wiring, counted 278 violations in its whole-die
pass, 214 of them metal spacing on M4, and 1 corner spacing; sign-off
holds nets with a non-default rule to the LEF's spacing (its note), which
the router does not. The router's checker alone, run tile by tile on the
final database, finds 338 of the 381 (eco-17, section 6), and the ECO's
repair stage now routes the nets at its markers again (eco-17, section
7).

4 Not checked
=============

The layout checks and the view checks of this layout were run after the
sign-off (runs layout-checks-e17 and views-check-e17). The DRC deck ran
on 159 of 792 windows, so the spacings in the other windows were not
counted.
