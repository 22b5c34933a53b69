=====================================================
Run eco-1: ECO on the routed base layout (stopped)
=====================================================

1 Setup
=======

``make eco`` on the routed base database of runs route-1 and final-1 (RTL of
commit ede7b5a), scripts of commit d4dc8b1, 8 threads. The stage reads
the database with the final report's parasitics for both corners, edits the
clock tree, repairs slew, setup (25 ps margin) and hold (10 ps margin),
legalizes only new and resized cells, removes the wires of every changed
net and routes again along the kept guides.

2 Clock edits
=============

Each clock gate whose enable had less than 15 ps of setup slack got a chain
of BUFx4 ahead of its clock pin, 25 ps a buffer, cut short where the
registers behind it would keep less than 15 ps on their own paths. Leaf nets
with a register clock pin over 55 ps at SS were split by a clone of their
driver, and the four SRAM clock pins over 55 ps got a clone beside the pin.
The script's own lines::

    gate delay   u_rob.u_cpl_gate.u_cell_split20   3 buffers  enable slack   -54.3 ps, launch slack   380.9 ps before
    gate delay   u_rob.u_cpl_gate.u_cell_split10   0 buffers  enable slack   -51.2 ps, launch slack    -1.5 ps before
    macro clock  u_rob_lo_2.u_macro/clk           185.4 ps, driver cloned beside the pin
    eco_clocks: 105 clock buffers inserted

The following table counts the edits.

.. list-table::
   :header-rows: 1

   * - Edit
     - Count
   * - Gate delay chains
     - 69 buffers on 37 gates (20 completion-gate copies, the rest pool, request, queue and coalescer gates)
   * - Leaf net splits
     - 32 driver clones
   * - SRAM clock pins
     - 4 driver clones (u_rob_lo_2, u_rob_lo_3, u_meta read and write)

One copy of the completion gate (``u_cell_split10``) got no delay: four of
its registers are the tag register ``lookup_tag``, whose path into the
lookup had -1.5 ps of slack, so delaying that gate moves the miss
onto the tag path. Only the RTL change of run cts-3 removes it.

3 Repair
========

The repair figures, read with the extracted wires of every untouched net and
no wire on the edited ones, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew (scan_en freed)
     - 23 nets with 1,089 pins over the limit, 52 buffers, 3 cells resized
   * - Setup, 25 ps margin
     - 273 endpoints under the margin before, 19 after; 144 cells resized, 2 cloned, 1 buffer; WNS -49.9 ps at ``u_cpl_gate.u_cell_split10/ENA``
   * - Hold, 10 ps margin
     - 1,697 endpoints under the margin, 1,469 hold buffers, none left
   * - Legalization
     - 1,743 cells moved, at most 18.7 um
   * - Nets to route again
     - 3,485

4 Routing
=========

The router sweeps the whole die in its first pass, however few nets changed.
It stopped twice on a pin without an access point, each time on a register
that the ECO had not moved::

    [ERROR DRT-1231] Pin u_packer.g_fifo\[7\].data_q\[505\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped at u_packer.g_fifo\[7\].data_q\[505\]$_DFF_P_/SE, 16 wires removed around it
    [ERROR DRT-1231] Pin u_rob.g_pool\[0\].data_q\[476\]$_DFF_P_/D does not have access point
    eco: attempt 2 stopped at u_rob.g_pool\[0\].data_q\[476\]$_DFF_P_/D, 14 wires removed around it

The following table gives the two attempts.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reached
     - Elapsed in the first pass
     - Memory
   * - 1
     - 20% of the first pass, 0 violations
     - 14 min
     - 44.8 GB, peak 47.0 GB
   * - 2
     - 70% of the first pass, 7,132 violations
     - 50 min (after 6.5 min of pin access)
     - 46.6 GB, 2 GB in swap; 17.6 GB of the first attempt never freed

The run was stopped by hand during the second attempt, since a third
attempt, the later passes, the final report and a whole sign-off run could
not end before the session did. No ECO database was written.

5 Diagnosis and next step
=========================

Both pins belong to scan flops that the ECO did not move, and the router
finds such pins one a pass, 14 to 50 minutes into it. Whether a cell that
the ECO placed beside them took their access was not checked. The next ECO
must clear the wires around every new or moved cell before the first pass,
not after a failure, and must start each attempt in a new process so that
the router's memory is returned. The ECO also cannot remove the
completion-gate miss (section 2), so it is run again only on the layout of
the changed RTL.

6 Not checked
=============

Nothing of this run was judged by sign-off: no routed database exists. The
repair figures of section 3 read no wire on the edited nets, so they are
optimistic there.
