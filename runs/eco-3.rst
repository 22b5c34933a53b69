=================================================================
Run eco-3: ECO on the routed layout of the changed RTL, rerouted
=================================================================

1 Setup
=======

``make eco`` at commit 9a7b6ac on the routed layout of runs route-2 and
final-2 (RTL of commit c4e6586). The repair ran as in run eco-2 (8
threads); its result, globally routed and with the wires of all 123,995
signal nets removed and the guides kept, was saved as the ECO variant's
global route result. The stock detailed route then ran on it in a process
of its own with 12 threads, followed by fill, the final report with the
project's hooks, and the GDS. The repair started at 23:20, the detailed
route at 23:30, and the GDS was written at 02:42.

2 Repair
========

The repair repeated run eco-2 to the last figure: 92 clock buffers and
clones inserted and 10 chain buffers removed (section 3 of eco-2), slew
repaired on 13 nets with 16 buffers, 246 cells resized and 16 cloned for
setup, 877 hold buffers, 1,194 cells legalized (at most 18.3 um), 2,519
nets with new, moved or resized pins. The stage's own lines, timing as the
repair read it (extracted wires on the untouched nets, none on the edited
ones)::

    routed     slow  setup wns     -25.0 ps  tns       -191.5 ps
    routed     fast  hold  wns      -3.8 ps  tns        -32.9 ps
    repaired   slow  setup wns      -2.5 ps  tns         -2.5 ps
    repaired   fast  hold  wns       0.0 ps  tns          0.0 ps

A first start of this stage at commit da3be31 printed a global-route
estimate of hold -71.5 ps at SS and -49.3 ps at FF. The untouched nets'
routes come from the guides file there, which gives no parasitics
(GRT-0008), so the estimate was dropped from the report (commit 9a7b6ac)
and that start was stopped in pin access.

3 Detailed route
================

The router's passes, from its log (12 threads, peak 47.8 GB of memory,
about 2.3 GB of it in swap), against run route-2, which routed the base
layout from its own guides:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
     - route-2, violations
   * - 0
     - 42,112
     - 37 min 53 s
     - 42,031
   * - 1
     - 5,602
     - 61 min 23 s
     - 5,173
   * - 2
     - 3,248
     - 38 min 4 s
     - 3,124
   * - 3
     - 84
     - 21 min 30 s
     - 63
   * - 4 and 5 (guide tiles)
     - 17, 14
     - 4 min 35 s
     - 19, 15
   * - 6 (stubborn tiles)
     - 0
     - 10 min 42 s
     - 15, then 0

``detailed_route`` took 2 h 58 min in all (route-2: 3 h 23 min), with no
pin left without an access point. Its result is 1,218,640 um of wire and
1,333,945 vias (route-2: 1,216,736 um and 1,329,474), and the antenna check
after it found 0 net and 0 pin violations.

4 Final report
==============

The final report extracted the routed ECO layout and timed it with the
project's hook, which reads the parasitics for each corner (its own
lines)::

    slow  setup wns     -36.6 ps  tns       -215.2 ps
    fast  hold  wns      -8.9 ps  tns        -10.3 ps
    VDD  worst drop  28.03 mV,  4.45 % of the supply, over 352313 nodes

Setup is worse than before the ECO (-25.0 ps in final-2). The worst path
runs from ``u_rob.lookup_tag[1]`` through 15 levels of logic to the enable
of ``u_rob.g_pool[2].u_pool_gate.u_cell``, one of the two pool-gate copies
that lost two chain buffers (54.5 ps) for their late port registers with
24.5 ps of enable slack (section 3 of eco-2). The repair read that gate's
shortened clock net without a wire and saw -2.5 ps; extracted, it is
-36.6 ps. The stock report's hold path, ``u_rob.cpl_data_q[130]`` to
``u_rob.g_pool[2].data_q[130]`` at FF, reads -11.14 ps there, since the
stock report reads one SPEF for both corners. The flow's drop estimate
(SS, stock activity) is not the sign-off figure.

5 Diagnosis
===========

Taking chain buffers out beyond the enable's slack moved the port-skew miss
onto setup: a gate's chain may only be shortened within its enable's
slack less the margin, and a late port register behind a gate whose enable
has no slack to give needs another cure (a faster enable path from
``lookup_tag`` into the pool-gate enable, or the port register clocked
from a branch of its own). The edited clock nets are timed without wire
during the repair, so the repair's figures cannot show such a loss.

6 Sign-off, stopped
===================

``signoff run signoff/dte.toml --record --out build/signoff/dte`` started
on this layout at 02:42 and was stopped by hand at 03:18, at the end of
the session, before its clocks, constrained, sdc, exceptions and goals
groups ended; it wrote no record, so ``runs/signoff.csv`` is still run
signoff-w2's. The groups that ended, from its output (run signoff-w3,
stopped):

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure
   * - lock, size, structure, coverage, bench, placement, design, grid, crossings, equiv, mutants, rtl, parasitics, corners, gatesim, lvs, macros, power, drc, ir, routing
     - pass
     - mutants: the survivor ``meta_ren`` stuck at 1, as before
   * - slack
     - open
     - setup -36.6 ps at SS in func, 36 of 52,336 endpoints, -0.215 ns in
       all, ``u_rob.lookup_tag[1]`` to ``u_rob.g_pool[2].u_pool_gate.u_cell/ENA``;
       hold -8.9 ps at FF in both modes, 2 endpoints, -0.010 ns in all,
       ``u_rob.cpl_data_q[130]`` to ``u_rob.g_pool[2].data_q[130]``
   * - electrical
     - open
     - slew over 0.32 ns on 4 pins at SS, 2 at TT, 5 at FF, worst 0.3325 ns
       at FF on ``clone36940/A`` (a cell cloned by the setup repair); 65
       pins and 0.483 ns in signoff-w2
   * - clocks, constrained, sdc, exceptions, goals
     - not ended
     - the port skew and clock-pin slew of this layout are not known

The flow's final report agreed with sign-off on setup and hold to the
tenth of a picosecond. The ECO cleared the test-enable slew (65 pins to 4,
the rest at repair clones) and traded the old setup misses for worse ones
at the shortened pool-gate chains.
