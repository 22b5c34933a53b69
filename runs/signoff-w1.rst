============================================================
Run signoff-w1: whole sign-off of the routed base layout
============================================================

1 Setup
=======

``signoff run signoff/dte.toml -D layout=base --record`` at commit d4dc8b1,
on the routed base layout of runs route-1 and final-1 (RTL of commit
ede7b5a), with the testbench of commit f15d31b (random values on the idle
completion bus). It is the first whole run, both modes and every group in
one run, and it wrote ``runs/signoff.csv``. The ECO layout does not exist
(run eco-1 was stopped), so the base layout was judged. The run took
32.5 minutes.

2 Results
=========

Each group's result is given in the following table.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figure or note
   * - lock, size, design, bench, structure, placement, coverage, grid, crossings, equiv, mutants, gatesim, parasitics, corners, macros, rtl, lvs
     - pass
     - bench 16 of 16 items, gatesim 24 of 24, mutants 27 of 30 (19 of 20 in control logic)
   * - power
     - pass
     - 145.3 mW at TT on the workload (macros 80.2 mW, clock 21.2 mW, leakage 1.6 mW)
   * - drc
     - pass
     - 159 of 792 windows; 61,000 markers in 15 rules that stock blocks break are not judged
   * - ir
     - pass
     - 1.53% (10.72 mV) at TT, fed at the 29 VDD and 30 VSS M9 pin shapes
   * - routing
     - pass
     - 1,213,351 um of wire, nothing on M1, M8 or M9
   * - sdc, constrained, exceptions
     - pass
     - 14 exceptions on 708 endpoints, 106,050 endpoints timed
   * - slack
     - open
     - setup -48.9 ps at SS, hold -3.4 ps at FF (section 3)
   * - electrical
     - open
     - 1,051 pins over 0.32 ns at SS, worst 5.09 ns at the test-enable pins of the split clock-gate copies
   * - clocks
     - open
     - port skew 63.2 ps against 44.4 ps; clock-pin slew 87.3 ps at TT against 60 ps on 41 pins; clock skew 121.6 ps
   * - record
     - fail
     - the pending row for the missing record was stale once the run recorded; the row is removed

The verdict line::

    SIGNOFF FAIL dte (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

With the stale row removed the same results give SIGNOFF OPEN. That was not
run again.

3 Setup misses
==============

The 103 setup misses at SS lie at clock-gate enables and at register
inputs. The following table counts them by endpoint.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
     - Start
   * - Completion-register gate and its copies, ENA
     - 19
     - -48.9 ps
     - ``cpl_valid`` port
   * - ``u_rob.line_data``
     - 5
     - -40.8 ps
     - ``u_rob.fetch_bank[1]``
   * - ``u_packer.rotate_data``
     - 41
     - -21.0 ps
     - ``u_packer.fill[0]``
   * - ``u_rob.forward_data``
     - 1
     - -14.9 ps
     - ``u_tag_ring.head_list[0]``
   * - ``u_rob.write_data_q``
     - 36
     - -13.2 ps
     - ``u_rob.pool_valid[1]``
   * - Pool gate copy, ENA
     - 1
     - -1.5 ps
     - ``u_rob.lookup_tag[0]``

The flow's final report (final-1) counts 105 setup misses and -1.45 ns,
close to these. The ECO repairs setup with a 25 ps margin to clear the
register paths, which the RTL change leaves as they are. The gate misses
need the RTL change of run cts-3. Hold misses 22 endpoints at
``u_rob_lo_0``'s write data by up to 3.4 ps, in both modes.

4 Pictures and maps
===================

``runs/signoff-w1-ir-vdd.png`` is the VDD drop map of this run, one pixel a
micron, from dark blue (no drop) to red (10.72 mV), made by
``scripts/ir_map.py build/signoff/dte/ir/VDD.voltage.csv 0.7``. The drop is
highest beside the macro power pins and in the channels between the macros.

5 Not run
=========

The project's layout checks were not repeated on this layout, except the
final floorplan check with the 72-row strip (pass, highest macro edge
200.160 um against 201.790 um) and its selftest (3 of 3 faults caught).
Their other figures are those of run signoff-b1.
