=======================================================
Runs final-1 and signoff-b1: first routed layout judged
=======================================================

1 Setup
=======

Run final-1 is the ORFS ``final`` target on the routed database of run
route-1 (RTL of commit ede7b5a): the stock extraction and reports, the
project's IR hook and the GDS. Run signoff-b1 is ``signoff run
signoff/dte.toml -D layout=base`` on that layout, split by ``--only`` into
groups that ran side by side, each with its own output folder, because no
session time was left for a whole run. The ECO stage was not run, so every
figure is of the routed base layout. The project's layout checks ran as
``make layout-checks ECO_VARIANT=base``.

2 Flow figures (final-1)
========================

The final report, with OpenRCX parasitics read for each corner::

    slow  setup wns     -54.3 ps  tns      -1445.0 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns      -3.4 ps  tns        -27.2 ps

The project's IR hook, at SS with the stock activity, 11 macros at 4 and
1 mW, fed over every M9 shape of each net::

    VDD  worst drop  29.02 mV,  4.61 % of the supply, over 350782 nodes
    VSS  worst drop  32.36 mV,  5.14 % of the supply, over 350782 nodes

A study of the grid on the placed and clock-tree databases found the drop
in one dense logic cluster at x 220 to 300 um, y 86 to 125 um, where each
M8 strap feeds only every other M6 strap of its net, so the current runs
5.4 um along the thin M5 straps. An M8 strap of 0.32 um over every M6 strap
gave 1.45% on the placed database and 3.13% on the clock-tree one; adding
M5 straps at 2.7 um pitch gave 1.92% there. Sign-off's own analysis at TT
with the workload's activity passes (section 3), so the grid is kept.

3 Sign-off groups (signoff-b1)
==============================

The table gives each check's result on the routed base layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or note
   * - gatesim
     - pass (24 of 25, the last item the stale pending row)
     - the bench's runs on the final netlist
   * - equiv, rtl
     - pass
     - compared with scan_en = 0, scan outputs not compared
   * - structure
     - pass with six constant outputs and 17 unread inputs listed
     - req_addr bits 5:0, reserved descriptor bits, HTRANS[0]
   * - crossings
     - pass
     - mode shift not searched
   * - placement, macros, grid, antenna
     - pass
     - the kit has no antenna rules
   * - lvs
     - pass
     - no device extraction on this kit; macros as their LEF pins
   * - drc
     - pass
     - 159 of 792 windows; 61,000 markers in 15 rules that stock blocks break are not judged
   * - power, parasitics, corners
     - pass
     - one set of RC rules for both corners
   * - slack
     - open
     - setup -48.9 ps at SS, 103 endpoints, all at the port-enabled clock-gate enables; hold -3.4 ps at FF, 22 endpoints at u_rob_lo_0's write data
   * - electrical
     - open
     - 1,051 pins over 0.32 ns of slew at SS, worst 5.09 ns at the test-enable pins of the split clock-gate copies
   * - ir
     - pass
     - 1.53% (VDD, 10.7 mV) and 1.51% (VSS, 10.6 mV) at TT on the workload, 145.2 mW, fed at the block's 29 VDD and 30 VSS M9 pin shapes
   * - routing
     - pass
     - the router's checker afresh and a trace for opens and shorts; 1,213,400 um of wire
   * - sdc, constrained, exceptions
     - pass
     - 14 exceptions on 708 endpoints, 106,050 endpoints timed
   * - clocks
     - open
     - port skew 63.2 ps at SS against 44.4 ps (58 of 1,353 port registers, worst u_rob.cpl_data_q[223] at 409.8 ps against the mean 473 ps); clock-pin slew 87.3 ps at TT on 41 register clock pins

Sign-off's tool lines for the open checks::

    fail setup/func/SS: -0.048881 ns (at least 0), cpl_valid to u_rob.u_cpl_gate.u_cell_split20/ENA; 103 of 52329 endpoints miss, by 1.336 ns in all
    fail hold/func/FF: -0.003415 ns (at least 0), u_rob.write_data_q[235]$_DFF_P_/QN to u_rob_lo_0.u_macro/wd_in[235]; 22 of 52325 endpoints miss, by 0.02718 ns in all
    fail slew/func/SS: 1051 pins over; worst u_coalesce.g_line[0].u_gate.u_cell_split6/SE 5.092 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.063231 ns (at most 0.04444), u_rob.cpl_data_q[223]$_DFF_P_/CLK at 0.4098, mean 0.473; 58 of 1353 port registers over

4 Project checks
================

The project's layout checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, pins, reserved M7 tracks, routed layers, scan chains
     - pass: 125,521 routed signal nets, no M7 shape on a reserved track, nothing above M7, 52 chains of at most 481 flops
   * - SLVT share
     - pass: 4.0% of 123,455 cells
   * - Utilization
     - 48.16% in the final layout (44.27% after placement)
   * - Scan shift simulation of the final netlist
     - pass: all 52 chains flush at 200 MHz
   * - Clock-pin slew at typical
     - fail: 83 core clock pins over 60 ps, worst 167.2 ps at u_rob_lo_2's clock pin; one fabric pin at 88.1 ps at the clock port's buffer
   * - Skew and insertion delay (func)
     - core 282.6 to 413.7 ps, skew 131.1 ps at typical (180.9 ps at SS, 108.9 ps at FF); fabric skew 82.7 ps at typical

5 Diagnosis
===========

The test-enable slew comes from the clock-gate split of run cts-3. The
copies take the original gate's scan_en leaf net, which was sized for one
pin, and scan_en is held constant in both modes, so no repair sees it. The
split must rebuild or extend the scan_en tree. The SRAM clock-pin slew comes
from moving each pin one buffer up the tree onto a longer net. The hold
misses of 3.4 ps or less are for the ECO stage, which was not run. The worst
port-skew register sits behind a copy of the completion register's clock
gate, which the tree clocks early (run cts-3).
