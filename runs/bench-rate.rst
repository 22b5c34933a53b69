==============================
Runs bench-1 to bench-3: rate
==============================

1 Setup
=======

The workload run (``+test=workload``, seed 1) streams line-aligned,
non-adjacent 64-byte blocks with ``stream_ready`` high and a host round trip of
16 to 253 cycles, and counts beats over a window of 4,000 cycles. The goal of
the specification is 8 beats in 9 cycles (0.8888).

2 Results
=========

Each row names the commit of the RTL and the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Beats / cycles
     - Rate
     - Cycles held for a credit
     - Worst round trip
   * - bench-1
     - a83c63a
     - 3255 / 4000
     - 0.814
     - 303
     - 302
   * - bench-2
     - 43ada33 (bench 9e7ca7e)
     - 3482 / 4000
     - 0.8705
     - 2
     - not recorded
   * - bench-3
     - 27dcffd
     - 3555 / 4000
     - 0.88875
     - 0
     - 254
   * - bench-4
     - 81065e0
     - 31999 / 36000
     - 0.88886
     - 0
     - 254

3 Diagnosis and fixes
=====================

In bench-1 the completion credits returned in C+3, a 4-cycle loop against
five credits, and the single bank-write bus stalled whenever the oldest waiting
line's bank was read by the head. Completions then came back past 253 cycles,
and a ring of 256 tags with no spare cycle stalled. Commit 43ada33 returns the
credit in C+2 and chooses a line whose bank the head cannot read.

In bench-2 one line still came back 302 cycles after its request. A debug
harness that timed every tag from request to release showed it: the host held
the line for one credit stall and then sent it only in a free calendar cycle,
49 cycles later. The lists also started inside a line, which costs a ninth list
read in each 64-block job. Commit 27dcffd sends the host's lines earliest
deadline first and places rate-run lists on line boundaries.

bench-3 came within one beat of the ideal 3555.6 beats in its 4,000 cycles, but
sign-off's goal check read 0.88875 against the bound of 0.8888, because one beat
is 0.00025 of that window. Commit 81065e0 measures over 36,000 cycles, a multiple
of 9, where one beat is 0.00003; the design then gives 31999 of the ideal 32000.

4 Not met
=========

The other rate runs at the same commit: jobs of 16 blocks give 2662 beats in
3,000 cycles (0.8873) and adjacent blocks in four-line reads 2660 in 3,000
(0.8867). In the adjacent run 370 tags were released more than 255 cycles after
their request, because the lines of one read arrive in any order and the head
passes one data line a cycle. These two figures have no locked goal and stay
listed in the README as misses of the 8-in-9 rate.
