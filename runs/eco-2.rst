=========================================================================
Run eco-2: ECO on the routed layout of the changed RTL (stopped)
=========================================================================

1 Setup
=======

``make eco`` at commit c0d98b9 on the routed layout of runs route-2 and
final-2 (RTL of commit c4e6586), 8 threads. The stage read the database
with the final report's parasitics for both corners, edited the clock
tree, repaired slew (``scan_en`` freed), setup (25 ps margin) and hold
(10 ps margin), legalized only new and resized cells, removed the wires of
every changed net and of every net on a cell within 1 um of a new, moved
or resized cell, and routed again along the kept guides. It started at
21:27 and was stopped by hand at 23:11, in its second routing attempt.

2 Timing read by the stage before its edits
===========================================

The flow's timing of the routed database agreed with sign-off's run
signoff-w2 to the tenth of a picosecond (the stage's own lines)::

    routed     slow  setup wns     -25.0 ps  tns       -191.5 ps
    routed     fast  hold  wns      -3.8 ps  tns        -32.9 ps
    routed     slew violations 128, capacitance violations 0

3 Clock edits
=============

The port registers, found through the timing graph, were 1,351 for
``core_clk`` and 56 for ``fabric_clk``, the counts that sign-off gives. At
the flow's extraction 54 core port registers lay more than 44.4 ps from the
mean arrival of 535.1 ps (sign-off counted 50). The following table counts
the edits.

.. list-table::
   :header-rows: 1

   * - Edit
     - Count
   * - Gate delay chains (enable under 15 ps of slack)
     - 18 buffers on 17 gate copies (coalescer base gate, request line and meta gates, pool gates)
   * - Chain buffers taken out behind late port registers
     - 10 on 8 gate copies; the pool-gate copies ``g_pool[0]`` and ``g_pool[2]`` (+80 ps) lost two each, 54 ps earlier, with 24.5 to 24.8 ps of enable slack before
   * - Early port registers delayed
     - 70 buffers: ``cpl_data_q`` (one each), ``stream_data`` (two each), ``pending_base``, ``lookup_tag[7]``
   * - Early port registers left
     - ``lookup_tag[0]`` and ``lookup_tag[2]``, 52.5 ps early, whose own paths had -20.0 and -3.7 ps of slack
   * - Leaf net splits
     - 4, on pool-gate leaf nets with clock pins from 55.6 to 67.2 ps at SS

The gate copy ``u_request.g_meta[0].u_gate.u_cell`` got one delay buffer
for its enable (-2.0 ps) and lost it again for its port registers (+34.9
ps against the 34.4 ps that the 10 ps margin leaves).

4 Repair
========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew (``scan_en`` freed)
     - 13 nets over the limit, 16 buffers, 1 cell resized
   * - Setup, 25 ps margin
     - 292 endpoints under the margin; 246 cells resized (183 by threshold voltage), 16 cloned, 2 buffers, 58 pin swaps; left -2.5 ps at ``u_rob.g_pool[2].u_pool_gate.u_cell/ENA``, the enable of a gate that lost two chain buffers
   * - Hold, 10 ps margin
     - 919 endpoints under the margin, 877 hold buffers, none left
   * - Legalization
     - 1,194 cells moved, at most 18.3 um
   * - Nets to route again
     - 8,201

The edited clock nets had no extracted wire and were timed without one
(EST-0027), so the repair figures are optimistic there.

5 Routing
=========

The router swept the whole die in its first pass, as in run eco-1, at the
violation counts of a full route (21,333 at half the pass, against 17,850
in route-2). It stopped twice on a scan flop's test-enable pin without an
access point, neither cell moved by the stage::

    [ERROR DRT-1231] Pin u_packer.g_fifo\[5\].data_q\[335\]$_DFF_P_/SE does not have access point
    eco: attempt 1 stopped at u_packer.g_fifo\[5\].data_q\[335\]$_DFF_P_/SE, 13 wires removed around it
    [ERROR DRT-1231] Pin u_rob.g_pool\[3\].data_q\[154\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reached
     - Elapsed in the first pass
     - Memory
   * - 1
     - 40% of the first pass, 8,113 violations
     - 29 min (after 6.7 min of pin access)
     - 45.8 GB
   * - 2
     - 60% of the first pass, 21,684 violations, with the second stop
     - 40 min (after 6.8 min of pin access)
     - 46.8 GB and 1.5 GB of swap; 42.5 GB of the first attempt never freed

The run was stopped by hand: a third attempt in the same process would
have started with the memory of the first two, and the later passes at 8
threads would have taken about four more hours (route-2's 37 CPU hours).

6 Diagnosis and change
======================

Keeping the untouched wires saved no routing time, since the first pass
reroutes the whole die, and it is where the pins without an access point
came from: route-2, from guides alone, had none. The ECO now saves its
repaired database as its own variant's global route result with every
signal wire removed and the guides kept, and the stock detailed route,
fill, final report and GDS run on it in processes of their own, with the
route's 12 threads (run eco-3). Whether an SE pin's access was taken by a
cell placed beside it was not checked.

7 Not checked
=============

Nothing of this run was judged by sign-off: no routed ECO database exists.
