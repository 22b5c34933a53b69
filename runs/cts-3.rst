===============================================================
Runs cts-x and cts-3: clock tree structure on the place-4 netlist
===============================================================

1 Setup
=======

Run cts-2 missed hold by 175.6 ps at the displacement-queue macro with
23,516 hold buffers and stopped at the resizer's buffer cap. Before the next
full run, six trees were built on the place-4 database (commit ede7b5a) in
scratch sessions, without repair, and timed with placement parasitics after
the SDC was read again (runs cts-x). Run cts-3 is the ORFS ``cts`` target
with the structure chosen from them, 8 threads.

2 Trees without repair (cts-x)
==============================

The variants differ in three ways: whether clock gates with more than N
registers are split into copies of N, whether the tree builder balances
clock gates and macros by their insertion delay (its default) or treats all
sinks alike (``-no_insertion_delay``), and where the SRAM clock pins are
joined. The table gives the worst hold slack and its total at each corner
and the number of hold endpoints at the fast corner.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gate split
     - Insertion delay
     - SRAM clocks
     - Slow hold WNS / TNS
     - Fast hold WNS / TNS
     - Fast hold endpoints
   * - v3
     - none
     - on
     - own BUFx12 beside the nearest register leaf
     - -184.2 ps / -167.9 ns
     - -156.4 ps / -214.6 ns
     - 9,562
   * - w3
     - none
     - off
     - on the tree
     - -222.3 ps / -164.3 ns
     - -144.0 ps / -154.4 ns
     - 9,834
   * - w2
     - 64
     - off
     - on the tree
     - -133.9 ps / -111.6 ns
     - -111.7 ps / -131.7 ns
     - 6,399
   * - w1
     - 24
     - off
     - on the tree
     - -143.0 ps / -93.3 ns
     - -133.0 ps / -116.6 ns
     - 5,647
   * - w4
     - 24
     - on
     - on the tree
     - -97.6 ps / -64.9 ns
     - -76.3 ps / -89.6 ns
     - 6,038
   * - w4, SRAM one buffer up
     - 24
     - on
     - one buffer up the tree
     - -89.6 ps / -54.4 ns
     - -74.1 ps / -75.4 ns
     - not counted

Moving the SRAM clock pins two buffers up gave -89.6 / -56.3 ns and -74.1 /
-69.3 ns, and three buffers up was worse at both corners (-94.3 and -91.7 ps),
because the read data then reaches the registers behind the macros too
early. The ``-balance_levels`` option changed nothing on this design. Setup
in the split variants was dominated by the unbuffered enable nets of the
gate copies (up to 1.3 ns of slew), which the run's repair buffers.

3 Diagnosis
===========

In cts-2 and v3 the displacement-queue macro was clocked through a BUFx12
whose input wire ran 140 um to the nearest register leaf: 124 ps for that
stage at the fast corner, so the macro was clocked at 431 ps against 279 ps
at the register that writes it. The expanded clock path of v3 shows the
cause::

      11.5  172.7 ^ u_rob.u_dq_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
      29.6  278.9 ^ clkbuf_leaf_2_u_rob.dq_clk/Y (BUFx8_ASAP7_75t_L)
      31.5  304.0 ^ clkbuf_5_5_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     124.4  428.4 ^ clkbuf_sram_1/Y (BUFx12_ASAP7_75t_L)
      50.0  482.5   library hold time

A clock gate in front of 512 registers spread over 76 x 136 um heads a deep
subtree, and the tree builder clocks it early by that subtree's delay, with
errors of up to 100 ps against the free-running registers nearby. Splitting
each gate to 24 registers a copy, placed at their centre, keeps the subtrees
shallow, and leaving the SRAM clock pins on the tree lets the builder balance
them with delay buffers. One buffer up the tree then clocks each SRAM ahead
of its writers without starving its readers.

4 Run cts-3
===========

Settings: ``DTE_CTS_GATE_SINKS = 24`` (97 gates split, 792 copies),
``DTE_CTS_SRAM_LEVELS = 1``, stock insertion-delay balancing,
``repair_design`` before ``repair_timing`` for the copies' enable nets, and
hold repair with the HB delay cells allowed for that pass alone. Tool
lines::

    [INFO RSZ-0094] Found 747 endpoints with setup violations.
        final | ... | -100.163 | -2789.1 | ... | u_rob.u_cpl_gate.u_cell_split20/ENA
    [INFO RSZ-0046] Found 14816 endpoints with hold violations.
        final | 1 | 13671 | ... | -37.993 | -1283.015 | u_prefetch.cjob_valid$_SDFF_PP0_/SI
    [INFO RSZ-0032] Inserted 13671 hold buffers.

The table compares it with cts-2, both after repair, with placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS / TNS
     - Slow hold WNS
     - Fast hold WNS / TNS
     - Hold buffers
     - Instances
   * - cts-2
     - -99.4 ps / -3.13 ns
     - not reached
     - -175.6 ps / -69.0 ns (stopped)
     - 23,516
     - not recorded
   * - cts-3
     - -100.5 ps / -4.61 ns
     - -38.0 ps / -0.80 ns
     - -32.6 ps / -1.29 ns
     - 13,671
     - 130,877

The mean clock arrival of the 20,868 gated registers is 537.1 ps at the slow
corner and 281.3 ps at the fast one, and of the 3,436 free-running registers
549.5 ps and 280.1 ps, so the tree is balanced on average. The remaining hold
misses are local, for example a scan input whose neighbour in the chain is
clocked 85 ps earlier.

5 Setup at the port-enabled clock gates
=======================================

Every setup miss under -40 ps ends at the enable of a copy of the
completion-register gate (enable ``cpl_valid``) or the stream skid gate
(enable from ``stream_ready``). The worst path::

                      445.0  991.4 ^ input external delay
         1   21.5  138.3   77.5 1068.9 ^ cpl_valid (in)
                            1288.5   data arrival time
                       85.8  974.6 ^ core_clk (in)
                       1.1 1261.0 ^ u_rob.u_cpl_gate.u_cell_split20/CLK (ICGx1_ASAP7_75t_L)
                      -43.7 1190.3   library setup time
                             -98.2   slack (VIOLATED)

The gate's clock pin is 174 ps ahead of the mean arrival that the port budget
counts from, and the enable crosses about 100 um from the west edge. The
registers behind the gates have no slack to give (-10.5 ps from the tag
register), so clocking the gates later was tried in a scratch session
(copies made ICGx4 driving their registers directly, with buffers ahead of
the clock pin) and gave -64.7 ps at the gate while the pool gates fell to
-55 ps. It was not kept. The fix is in the RTL: both registers can be loaded
from registered state, the completion register whenever the host holds a
credit and the skid register whenever the output register is full, so that
no port reaches a clock-gate enable. This is the first change after RTL
freeze, with this run as its reason.

6 Not checked
=============

Clock-pin slew, skew and insertion delay by the project's check were not
measured on this tree (they are measured on the final layout).
