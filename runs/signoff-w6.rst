===================================================================
Run signoff-w6: whole sign-off of the ECO layout of run eco-6
===================================================================

1 Setup
=======

``make signoff SIGNOFF_FLAGS=--record`` at commit e2b3ad4, one command
from 13:07: the ECO variant's detailed route, fill, final report and GDS
(runs route-4 and final-4, on the repair of run eco-6), the hand-off
views of that layout (GDS, netlist, SDC, abstract LEF, Liberty and SPEF
at SS and FF), then ``signoff run signoff/dte.toml --record --out
build/signoff/dte`` (both modes, every group, 44 minutes, it wrote
``runs/signoff.csv``), the project's layout checks and the four-state
check. The stages before the ECO were up to date by their content stamps
(runs synth-7 to final-3 and eco-6, same inputs), so this is not a run
from an empty build folder.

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
     - bench 16 of 16, gatesim 24 of 24, workload 0.88886, 100,107
       synthesized cells, 128,132 routed signal nets
   * - power
     - pass
     - 148.43 mW at TT on the workload
   * - drc
     - pass
     - 159 of 792 windows; 60,885 markers in 15 rules that stock blocks
       break are not judged
   * - ir
     - pass
     - 1.52% (10.7 mV) on VDD and on VSS, fed at the 29 VDD and 30 VSS
       pin shapes on M9
   * - slack
     - open
     - setup -6.1 ps at SS in func, 9 of 52,334 endpoints, -21.8 ps in
       all, ``u_packer.fill[0]`` to ``u_packer.rotate_data[464]`` through
       ``place18097`` (BUFx10, 95 loads); hold -15.9 ps at FF (4
       endpoints, -18.7 ps in all) and -3.9 ps at TT (1) in both modes,
       ``u_rob.forward_data[6]`` to ``u_rob.held_data[6]``, whose clock
       pin has a 108.3 ps edge after 35.9 ps of wire from
       ``clkbuf_1_1__f_u_rob.held_clk_split6``
   * - electrical
     - open
     - slew over 0.32 ns on 28 pins at SS, 22 at TT, 18 at FF, both
       modes: 13 inputs of scan enable leaf buffers and one ECO clone
       (up to 0.3693 ns at ``scan_en_leaf_0/A``), 10 SE pins (up to
       0.3492 ns), and 4 signal pins off the scan enable tree, the worst
       ``place18291/A`` at 0.5017 ns
   * - clocks
     - open
     - port skew met at every corner in both modes, core and fabric;
       register clock-pin slew at TT 109.2 ps against 60 ps on 9 of 24,311
       pins, worst ``u_rob.held_data[0]``

The flow's final report on the same layout read setup and hold met at
both corners (run final-4) and 3 slew pins; sign-off's extraction reads
the misses above. A probe that read the flow's database and SPEF
(``6_final.spef``, one read for each corner, as the final report does)
timed the hold path to ``u_rob.held_data[6]`` with 28.7 ps of slack at
FF (66.9 ps at SS): at both corners the last clock net,
``clknet_1_1__leaf_u_rob.held_clk_split6``, loads its driver with 8.6 to
9.1 fF and reaches the clock pin with no wire delay and the driver's
edge (10.0 ps at FF), while sign-off reads 20.6 fF, 35.9 ps and 108.3 ps
at FF. The flow's SPEF does hold that net with 17.4 fF of wire and a
resistor path to the pin, and the timer lists its driver as annotated
(1,279 drivers unannotated, 1,241 of them the tree's dummy loads). Not
read further: why the flow's timer does not use that net's wire; it
matters, since the ECO repairs on the same SPEF.

The project's layout checks on the same layout: floorplan PASS
(utilization 48.56% in the final layout, pins, macros, channels, reserved
M7 tracks, 128,132 routed signal nets, nothing above M7, 52 chains of at
most 481 flops). The clock check fails at typical::

    FAIL clock_slew/core_clk/func/typical: worst 109.2 ps at u_rob.held_data[0]$_DFF_P_/CLK, 13 of 36202 tree pins over 60 ps (sign-off bar at typical, no limit in the SDC)
    INFO clock_latency/core_clk/func/typical: insertion 300.4 to 420.2 ps, skew 119.8 ps
    FAIL clock_slew/fabric_clk/func/typical: worst 68.6 ps at cts_clock_clone_130/A, 1 of 474 tree pins over 60 ps (sign-off bar at typical, no limit in the SDC)
    INFO clock_latency/fabric_clk/func/typical: insertion 176.3 to 248.2 ps, skew 71.9 ps

At the slow corner the root buffer's input from the ``core_clk`` port is
still the worst core pin (151.9 ps at ``clkbuf_0_core_clk/A``).

SLVT 3.9% of 126,026 cells (PASS); scan shift PASS (52 chains flushed in
the final netlist); four-state check PASS (no control output unknown at
911 clock samples after reset). ``make signoff`` ended with exit status 2
after 4 h 22 min, since the clock check failed; the sign-off command
itself ends SIGNOFF OPEN with status 0.

3 Against signoff-w5
====================

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-w5 (route-3, before the ECO)
     - signoff-w6 (ECO of route-3)
   * - Setup at SS
     - -50.6 ps, 53 endpoints
     - -6.1 ps, 9 endpoints
   * - Hold
     - -5.1 ps at SS, -1.6 ps at FF, 1 and 5 endpoints
     - -15.9 ps at FF, -3.9 ps at TT, 4 and 1 endpoints
   * - Slew over 0.32 ns at SS
     - 121 pins, all on the scan enable tree
     - 28 pins, 24 on the scan enable tree
   * - Core port skew
     - met
     - met
   * - Fabric port skew
     - 113.3 ps, 1 register
     - met
   * - Register clock-pin slew at TT
     - 80.2 ps, 28 pins
     - 109.2 ps, 9 pins
   * - Tree pins over 60 ps at typical (project's check)
     - 36 core, 3 fabric, worst 109.6 and 158.7 ps
     - 13 core, 1 fabric, worst 109.2 and 68.6 ps
   * - Power, IR drop
     - 148.0 mW, 1.52%
     - 148.4 mW, 1.52%

4 Pictures
==========

``runs/signoff-w6-ir-vdd.png`` is the VDD drop map of this run, one
pixel a micron, dark blue for no drop to red for the worst (10.67 mV),
written by ``scripts/ir_map.py build/signoff/dte/ir/VDD.voltage.csv
0.7`` from sign-off's node voltages; white boxes are the macros.
``runs/route-4.png`` is the routed layout (run route-4).
