=====================================================================
Run eco-18: rule repair stage on the second ECO round's route
=====================================================================

1 Setup
=======

``make eco2`` at commit 2da574c, on the held route of run eco-17, whose
stamps matched: the new repair stage alone, with one round
(``ECO_REPAIR_ROUNDS=1``), at 12 threads. It was stopped in its final
report once its last check had been read, and the second round's layout
of eco-17 was built again at commit 8cb4654 with the stage off: the
restored route of eco-17, fill and the final report again, whose
per-corner report reads eco-17's figures to the tenth of a picosecond
(setup -31.4 ps and hold -8.7 ps at SS, hold -10.2 ps at FF). A first
start at commit d04475a (two rounds) is section 7 of eco-17's record.

2 Round
=======

* Check of the restored route (``flow/eco_check.tcl``): 420 markers
  between two signal nets, 1,500 others left out, 12 tiles in 6 min 34 s.
* Holding: all 126,059 signal nets; freeing: 3,478 held nets at the
  markers (709 named by them, the others with a shape within 0.3 um of
  them) with 128,292 guides.
* Route of the freed nets around the held rest, with the pin access
  catalog cleared first: 7,827, 1,032, 505, 27, 17, 17, 1 and 0
  violations in 29 min 55 s at a peak of 39.8 GB, the same counts as the
  first start, and no crash.
* Restore: 122,581 held nets got their wires back, every signal net
  routed.
* Check of the repaired route: 1,175 markers between two signal nets
  (corner spacing 586 on M3, 476 on M2 and 35 on M4; end-of-line keep-out
  and spacing 77), 1,645 others, in 7 min 00 s.

3 Result
========

The round made the route worse: 420 markers before, 1,175 after. The
router read its own route of the 3,478 freed nets as clean, and each of
them had again been routed beside held wiring, against which the router
applies neither corner spacing nor end-of-line rules. Freeing more nets
only moves the blind spot to their new neighbours. The stage is left in
the flow with no round set (commit 8cb4654), so that the second round's
layout is the one that eco-17 built and signoff-e17 judged.

The repair needs a route in which the nets next to the rerouted ones are
ordinary wiring, which the held route cannot give; the router's own rule
repair with every net as ordinary wiring (eco-17, section 5) did not see
the violations. Neither has been solved.
