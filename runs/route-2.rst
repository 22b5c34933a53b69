=====================================================
Run route-2: detailed route of the changed RTL
=====================================================

1 Setup
=======

``make route`` on the global-route database of run grt-6 (commit 838c27e,
RTL of commit c4e6586), 12 threads, started with no overflow and -21.9 ps
left on 10 endpoints at the global route's estimate (record grt-6). The
machine had 47 GB of memory and a swap file of 24 GB, added by hand.

2 Router passes
===============

The router's own counts after each pass (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
   * - 0 (optimization, 55 min)
     - 42,031
   * - 1 (optimization, 66 min)
     - 5,173
   * - 2 (optimization, 40 min)
     - 3,124
   * - 3 (optimization)
     - 63
   * - 4 to 6 (guide tiles)
     - 19, 15, 15
   * - 7 (stubborn tiles)
     - 0

The 15 left after passes 5 and 6 were five M2 and two M3 rechecks, two
shorts (M2, M3), three metal spacings (M3, M4), one end of line and one
end-of-line keep-out on M3, and one cut spacing on V4; the stubborn-tile
pass cleared them. The antenna check after routing found 0 net and 0 pin
violations.

3 Figures
=========

From the stage log::

    [INFO DRT-0267] cpu time = 37:03:38, elapsed time = 03:22:57, memory = 41134.57 (MB), peak = 47391.45 (MB)
    Total wire length = 1216736 um.
    Total number of vias = 1329474.
    Elapsed time: 3:30:27[h:]min:sec. CPU time: user 135771.50 sys 2065.07 (1091%). Peak memory: 48528848KB.

Wire length by layer: M2 249,713 um, M3 380,125 um, M4 275,020 um, M5
108,263 um, M6 187,883 um, M7 15,725 um, nothing on M1, M8 or M9 (after
pass 6). The peak of 48.5 GB is above the machine's memory; about 1 GB
went to swap.

Against run route-1 (the RTL before the change, 3 h in five passes, also
clean), the pass count and time are alike.
