=================================================================
Run signoff-w2: whole sign-off of the routed layout, changed RTL
=================================================================

1 Setup
=======

``signoff run signoff/dte.toml -D layout=base --record`` at commit 290c81c
on the routed layout of runs route-2 and final-2 (RTL of commit c4e6586,
flow scripts of commit 838c27e), 34 minutes. Both modes, every group, in
one run; it wrote ``runs/signoff.csv``. The ECO has not run on this
layout, so the base layout was judged.

2 Results
=========

The command's last line::

    SIGNOFF OPEN dte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or note
   * - lock, size, placement, structure, coverage, design, bench, grid, equiv, crossings, mutants, parasitics, macros, corners, rtl, lvs, gatesim, routing, constrained, sdc, exceptions, goals
     - pass
     - bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 (the survivor ``meta_ren`` stuck at 1), workload 0.88886
   * - power
     - pass
     - 147.6 mW at TT on the workload
   * - drc
     - pass
     - 159 of 792 windows; 60,956 markers in 16 rules that stock blocks break are not judged
   * - ir
     - pass
     - VDD 1.522% (10.7 mV), VSS 1.523%, worst at ``u_meta.u_macro``, fed at the M9 pin shapes
   * - slack
     - open
     - setup -25.0 ps at SS in func, 30 of 52,336 endpoints, -0.19 ns in all,
       ``u_tag_ring.head_valid[0]`` to ``u_rob.forward_data[363]``; hold
       -3.8 ps at FF in both modes, 27 endpoints, -33 ps in all,
       ``u_coalesce.lrec_line[24]`` to ``u_request.buffer_entry[334]``
   * - electrical
     - open
     - slew over 0.32 ns on 65 pins at SS, 47 at TT, 102 at FF; worst
       0.483 ns at ``u_rob.line_data[458]/SE``
   * - clocks
     - open
     - port skew in func 76.7 ps at SS against 44.4 ps, 50 of 1,351 core
       port registers (26 at TT, 2 at FF), worst
       ``u_rob.g_pool[2].data_q[131]`` at 578.3 ps against the mean of
       501.6 ps; clock-pin slew 63.5 ps at TT against 60 ps on 7 of 24,311
       pins, worst ``u_rob.g_pool[2].data_q[1]``; fabric port skew passes
       (93.8 ps against 100 ps)

3 Against signoff-w1
====================

Setup went from -48.9 ps on 103 endpoints to -25.0 ps on 30: the 19
completion-gate enables fed from ``cpl_valid`` are gone with the RTL
change, and the gate delay chains of the tree took the pool gates. Slew
misses went from 1,051 pins (worst 5.09 ns) to 65 (worst 0.483 ns), since
``scan_en`` is freed for the repair after the tree. Clock-pin slew went from
41 pins at 87.3 ps to 7 at 63.5 ps. Port skew got worse (63.2 to 76.7 ps):
the worst port registers are now the pool registers behind the gate delay
chains, clocked late. The alignment merged at commit 290c81c caps those
chains at the port skew limit and moves early port registers; it has not
run in a full tree yet.
