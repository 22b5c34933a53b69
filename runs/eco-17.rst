==================================================================
Run eco-17: second ECO round, routed
==================================================================

1 Setup
=======

``make eco2`` at commit 2a96d47, on the first round's layout of runs
eco-14 and eco-16, whose stamps matched, so only the second round ran: the
repair at 8 threads, the held route at 12 threads, then fill, the final
report and GDS. The make command took 47 min 16 s; ``make corner-slack
LAYOUT_VARIANT=eco2`` ran after it.

================================  ==========  =========
Step                              Time        Peak
================================  ==========  =========
Repair                            5 min 53 s  5.2 GB
Held route, phase 1               14 min 59 s 26.6 GB
Held route, phase 2               12 min 40 s 26.8 GB
Restore and antenna check         52 s
Fill, final report and GDS        12 min 52 s 6.5 GB
================================  ==========  =========

2 Edits and repair
==================

The repair repeated run eco-15 figure for figure: 101 clock buffers ahead
of early port registers and one chain buffer taken out ahead of
``u_request.u_request_gate.u_cell_split2``, five gate delay buffers on
``u_rob.u_dq_gate`` copies, buffers halfway to four far clock loads
(``eco_clock_clone_73/A``, ``u_rob.fetch_meta[21]``,
``u_fabric_reset_sync.release_meta``, ``u_rob.u_dq_gate.u_cell_split8/CLK``),
370 hold buffers, 1,150 nets with new, moved or resized pins, and on its
estimate setup and hold met at SS and hold -6.8 ps at FF (eco-15,
section 2).

3 Held route
============

124,890 nets were held (2,275,072 shapes) and 1,169 routed. The first
phase went 781, 51, 34, 10, 10, 6, 6 and 6 violations in 11 min 21 s of
routing after 2 min 53 s of pin access; its first two passes covered the
whole die in 4 min 38 s and 5 min 16 s. The freeing step set 29 held nets
free at its 6 markers (1,014 guides), and the second phase went 103, 7, 2
and 0 in 9 min 38 s. The restore::

    eco_restore: 124861 held nets got their wires back (2272990 segments and vias) and 1418370 guides, 0 without guides in the source, every signal net routed

The held route took 28 min 31 s, and the whole round 47 minutes, against
70 for the first round (eco-14) and the target of 45.

4 Final report
==============

``make corner-slack LAYOUT_VARIANT=eco2``::

    corner_slack: slow  setup worst slack    -31.41 ps
    corner_slack: slow  hold  worst slack     -8.67 ps
    corner_slack: fast  setup worst slack    169.13 ps
    corner_slack: fast  hold  worst slack    -10.24 ps

against -23.55, -69.77, 151.97 and -43.34 ps on the first round's layout
(eco-14) and the second round's estimate of met, met, met and -6.8 ps.
Hold is within 11 ps at both corners; setup at SS is 8 ps worse.

The worst setup path is the first round's, ``u_rob.lookup_tag[0]`` to
``u_rob.credit_owed[3]`` (the stock report's path at SS). Its launch clock passes the completion gate copy
``u_rob.u_cpl_gate.u_cell_split10`` (ICGx1), the first round's buffer
halfway to ``cts_clock_clone_72`` (``eco_clock_buffer_6335642``, 43.5 ps)
and the clone, and reaches the register at 590.1 ps; the capture clock
reaches ``credit_owed[3]`` at 455.5 ps through the delay chain of the
register tree. The first round's buffer halfway on the root's input
(``eco_clock_buffer_6735646``, a 43.5 ps cell at SS) lies ahead of every
register of the gated tree and of none of the delay-chained register
tree, so paths from the first to the second lose that much setup slack
less the wire delay that it took out. The second round read the
first round's wires as extracted but timed its own edits with wire loads
again.

The stock final report, which reads one SPEF for both corners, lists
``u_tag_ring.ring_tail[7]`` to ``u_request.req_tag[7]`` as its worst hold
path again, at -12.69 ps at FF (the project's report of each corner with
its own SPEF, ``6_final_corners.rpt``, reads -10.2 ps, as corner-slack
does). The second round's buffer
halfway between the gate copy ``u_request.u_request_gate.u_cell_split2``
and the first round's clone (``eco_clock_buffer_9736542``) brought the
clone's input edge from 296.9 ps to 16.3 ps, and the request registers'
clock still arrives about 95 ps after the tag ring's.

5 Rule repair probe
===================

Sign-off found 287 router rule violations on the first round's layout,
which its held route did not see (signoff-e14). A probe stepped the
detailed router by hand on this round's restored route, every net as
ordinary wiring, at 12 threads (``detailed_route -single_step_dr``, then
``step_dr``): one pass in incremental rip-up over the whole die, which
checks every worker, then passes in violation rip-up with the stock
schedule's costs. A first start stopped at once on a script error (a
violation count read before the first pass).

* Pin access and set-up: 3 min 58 s.
* Whole-die pass: 46 min 49 s, 8 h 59 min of CPU, peak 46.95 GB, the
  machine's whole memory. It counted 278 violations: metal spacing 214 on
  M4, 34 on M5 and 2 on M6, end-of-line keep-out 21 and end-of-line
  spacing 6 on M4, corner spacing 1 on M3.
* First violation pass: 227 violations at 40% of its workers after about
  19 minutes, when the probe was stopped. The routed base layout's full
  route spent 13 min 44 s on its first violation pass from 1,725
  violations (route-11), so these workers were not skipped as expected;
  why was not read.

At about 50 minutes for the first pass and more for each violation pass,
the repair would take longer than the held route that it follows, so it
was not made a stage. Sign-off counted other violations (run
signoff-e17): of its 381, the probe's whole-die pass had found 1 corner
spacing, so that pass does not see what sign-off sees either.

6 The router's checker, tile by tile
====================================

Two probes ran the router's own checker (``drt::check_drc``) on this
round's final database. Over the whole die at once it grew past 38 GB
before its first marker and was stopped. On one box of 80 x 60 um at
(100, 100) um, with the guides cleared in the session, it took 37 s at
20 GB and found 253 markers, among them all 86 of sign-off's violations
in that box, matched by place and by both nets. ``flow/eco_check.tcl``
runs it in tiles of 81 um, keeps the markers between two different
signal nets and writes them in the router's own report format: 12 tiles
in 5 min 46 s at 25 GB, 420 markers (244 corner spacing on M3, 125 on M2,
14 on M4, 33 end-of-line), 1,500 others left out; 338 of sign-off's 381
are among the 420, and 82 of the 420 are not in sign-off's list. With the
guides read, its first tile had not ended after 5 minutes.

7 Rule repair stage
===================

``make eco2`` at commit d04475a ran the new repair stage on this round's
restored route (the held route's results stood): the check found the
same 420 markers, the holding step held all 126,059 nets, and the freeing
step set 3,478 held nets free at the markers (709 named by them, the
others within 0.3 um of them) with 128,292 guides. The route of those
nets around the rest went 7,827, 1,032, 505, 27, 17, 17, 1 and 0
violations in 28 min 58 s at a peak of 39.9 GB, and then crashed in the
write-back of its access points (``odb::dbITerm::setAccessPoint``, signal
11), as the held route of eco-12 did on a mixed catalog, though every
cell here had access. Commit 2da574c clears the catalog ahead of the
repair's route (``DTE_ECO_CLEAR_ACCESS``) and keeps one repair round; the
stamps of both rounds' held routes were written again for the edited
``eco_route.tcl`` without running them, since the option is off in the
held route and the commands that they run are unchanged. The first
round's new repair-stage stamp was written for its existing result, with
no repair round, whose commands (the antenna check and fill of the
restored route) are those that built it. The stage's next start is run
eco-18.

9 Picture
=========

``runs/eco-17.png`` is the final report's routing picture of this round,
copied unchanged.
