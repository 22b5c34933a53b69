==========================================================
Run signoff-w4: whole sign-off of the routed ECO layout
==========================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--record`` at commit cade016 on the routed ECO
layout of run eco-3 (RTL of commit c4e6586). The flow stages' stamps
matched their inputs, so no stage ran again: the target wrote the hand-off
views of that layout at SS and FF, then ran ``signoff run signoff/dte.toml
--record --out build/signoff/dte`` (45 minutes, both modes, every group, in
one run; it wrote ``runs/signoff.csv``), the project's layout checks and
the four-state check. The detailed route of run eco-4 was started beside
it and held stopped while the sign-off command ran, since the two would
not fit in memory together.

2 Results
=========

The command's last line::

    SIGNOFF OPEN dte (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or note
   * - lock, size, design, placement, coverage, structure, bench, grid, crossings, mutants, equiv, lvs, macros, parasitics, corners, gatesim, rtl, routing, exceptions, constrained, sdc, goals
     - pass
     - bench 16 of 16, gatesim 24 of 24, mutants: the survivor ``meta_ren``
       stuck at 1 as before, workload 0.88886
   * - power
     - pass
     - 147.9 mW at TT on the workload
   * - drc
     - pass
     - 159 of 792 windows; 60,942 markers in 16 rules that stock blocks
       break are not judged
   * - ir
     - pass
     - VDD 1.524%, VSS 1.527% (10.7 mV), worst at ``u_meta.u_macro``
   * - slack
     - open
     - setup -36.6 ps at SS in func, 36 of 52,336 endpoints, -0.215 ns in
       all, ``u_rob.lookup_tag[1]`` to the enable of
       ``u_rob.g_pool[2].u_pool_gate.u_cell``; hold -8.9 ps at FF in both
       modes, 2 of 52,332 endpoints, ``u_rob.cpl_data_q[130]`` to
       ``u_rob.g_pool[2].data_q[130]``
   * - electrical
     - open
     - slew over 0.32 ns on 4 pins at SS, 2 at TT, 5 at FF, worst
       0.3325 ns at FF on ``clone36940/A``, a cell cloned by the setup
       repair
   * - clocks
     - open
     - core port skew in func at SS 47.9 ps against 44.4 ps, 3 of 1,351
       port registers over, worst ``u_rob.lookup_tag[4]`` 48 ps early
       (454.3 ps against the mean of 502.3 ps); met at TT (34.5 ps) and FF
       (29.9 ps). Fabric port skew 93.2 ps against 100 ps. Register
       clock-pin slew at TT 55.6 ps against 60 ps, 0 of 24,311 pins over

The project's layout checks on the same layout (their own lines):
the floorplan, pin, reserved-track and scan-chain checks pass (utilization
48.34% in the final layout), the SLVT share is 4.1% of 124,487 cells, the
scan shift simulation of the final netlist flushes all 52 chains, the
four-state check passes (no control output unknown at 911 clock samples
after reset), and the clock check fails at typical on tree pins, which it holds to the
sign-off bar of 60 ps on every pin of the tree and not only the register
clock pins::

    FAIL clock_slew/core_clk/func/typical: worst 119.0 ps at clkbuf_leaf_211_core_clk_regs/A, 40 of 36436 tree pins over 60 ps
    INFO clock_latency/core_clk/func/typical: insertion 299.9 to 467.0 ps, skew 167.1 ps
    FAIL clock_slew/fabric_clk/func/typical: worst 168.0 ps at cts_clock_clone_187/A, 2 of 474 tree pins over 60 ps
    INFO clock_latency/fabric_clk/func/typical: insertion 173.0 to 297.2 ps, skew 124.2 ps

3 Against signoff-w2
====================

The clocks group is nearly met: port skew went from 50 registers and
76.7 ps to 3 registers and 47.9 ps, and clock-pin slew from 7 pins at
63.5 ps to none, because the ECO took the delay buffers out ahead of the
pool gates whose registers were late and split the slow leaf nets. The
price is on slack: the enable of those pool gates lost the 54.5 ps that
the chain gave it and misses setup by 36.6 ps (section 5 of eco-3). Slew
misses went from 65 pins to 4.

The two results mark the conflict that the ECO alone cannot settle: the
path from ``lookup_tag`` through the tag lookup into the pool-gate enable
needs the pool gates clocked about 55 ps late, and the pool registers
behind those gates are port registers that must stay within 44.4 ps of
the mean clock arrival. Run eco-4 keeps the chains (setup first) and
leaves those port registers late; a shorter enable path in the RTL would
settle both.
