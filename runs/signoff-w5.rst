===================================================================
Run signoff-w5: whole sign-off of the routed base layout of RTL eb83071
===================================================================

1 Setup
=======

``signoff run signoff/dte.toml -D layout=base --record --out
build/signoff/w5`` at commit 46a5308 on the routed base layout of runs
route-3 and final-3 (RTL of commit eb83071, flow of commit 2379462),
before any ECO: 42 minutes, both modes, every group, in one run; it wrote
``runs/signoff.csv``. Beside it, ``make layout-checks LAYOUT_VARIANT=base``
(the project's floorplan, clock, Vt and scan shift checks on the same
layout) and ``scripts/xcheck.sh``. The hand-off views of this layout were
not written.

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
       synthesized cells
   * - power
     - pass
     - 148.0 mW at TT on the workload, 80.3 mW of it in the macros
   * - drc
     - pass
     - 159 of 792 windows; 60,826 markers in 15 rules that stock blocks
       break are not judged
   * - ir
     - pass
     - 1.525% (10.7 mV)
   * - slack
     - open
     - setup -50.6 ps at SS in func, 53 of 52,334 endpoints, -0.347 ns in
       all, ``u_rob.fetch_bank[1]`` to ``u_rob.line_data[427]``; hold
       -5.1 ps at SS (1 endpoint), -1.9 ps at TT (1), -1.6 ps at FF (5,
       -4.0 ps in all) in both modes, ``scan_in[35]`` to
       ``u_packer.g_fifo[7].data_q[488]`` SI
   * - electrical
     - open
     - slew over 0.32 ns on 121 pins at SS, 75 at TT, 103 at FF, all on
       the scan enable tree, worst 0.5257 ns at SS at
       ``u_rob.g_pool[3].data_q[437]`` SE
   * - clocks
     - open
     - core port skew met at every corner in both modes; fabric port skew
       in func at SS 113.3 ps against 100 ps, 1 of 56 port registers,
       ``u_fabric_reset_sync.p1`` (clock at 367.2 ps, mean 253.9 ps);
       register clock-pin slew at TT 80.2 ps against 60 ps on 28 of
       24,311 pins, worst ``u_rob.write_data_q[120]``; sign-off clock skew
       127.7 ps

The project's layout checks on the same layout: floorplan PASS
(utilization 48.39% in the final layout, pins, macros, channels, reserved
M7 tracks, routed layers, 52 chains of at most 481 flops), SLVT 3.7% of
124,883 cells, scan shift PASS (52 chains flushed in the final netlist),
four-state check PASS (911 clock samples). The clock check fails at
typical on tree pins::

    FAIL clock_slew/core_clk/func/typical: worst 109.6 ps at clkbuf_0_core_clk/A, 36 of 36080 tree pins over 60 ps
    INFO clock_latency/core_clk/func/typical: insertion 295.9 to 417.3 ps, skew 121.3 ps
    FAIL clock_slew/fabric_clk/func/typical: worst 158.7 ps at cts_clock_clone_130/A, 3 of 474 tree pins over 60 ps
    INFO clock_latency/fabric_clk/func/typical: insertion 172.6 to 312.4 ps, skew 139.8 ps

The worst core pin is the root buffer's input, on the net from the
``core_clk`` port, whose slew the SDC's driving cell at the port sets; the
worst fabric pin is the input of a clone that the tree stage's split hung
on a long net.

3 Against signoff-w4 and signoff-w2
===================================

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-w2 (route-2, RTL c4e6586)
     - signoff-w4 (ECO of route-2)
     - signoff-w5 (route-3, RTL eb83071)
   * - Setup at SS
     - -25.0 ps, 30 endpoints
     - -36.6 ps, 36 endpoints
     - -50.6 ps, 53 endpoints
   * - Hold
     - -3.8 ps at FF, 27 endpoints
     - -8.9 ps at FF, 2 endpoints
     - -5.1 ps at SS, -1.6 ps at FF, 1 and 5 endpoints
   * - Slew over 0.32 ns
     - 65 pins
     - 4 pins
     - 121 pins, all on the scan enable
   * - Core port skew
     - 76.7 ps, 50 registers
     - 47.9 ps, 3 registers
     - met
   * - Fabric port skew
     - met
     - 93.2 ps, met
     - 113.3 ps, 1 register
   * - Register clock-pin slew at TT
     - 63.5 ps, 7 pins
     - 55.6 ps, met
     - 80.2 ps, 28 pins
   * - Power, IR drop
     - 147.6 mW, 1.52%
     - 147.9 mW, 1.52%
     - 148.0 mW, 1.52%

The RTL change and the port-register alignment in the tree stage met the
core port skew without an ECO and took the pool-gate enables out of the
setup misses. What is left is the ECO's work on the extracted database:
the setup misses on the line select's fan-out (global route read them as
-4.68 ps), the scan enable's slew (which the flow's own repair cannot see
while ``scan_en`` is held at 0), the register clock pins that the split
on the placement estimate left slow, a few picoseconds of hold, and the
first stage after the fabric reset synchronizer (``p1``), whose clock
net carries a long-wire buffer from the repair, 113 ps after the fabric mean. The ECO
has not run on this layout.
