==============================================================
Run bench-7: adjacent blocks at every LIMIT_LINES
==============================================================

1 Setup
=======

The ``adjacent`` run of the bench of commit 2feab6e was run with
``scripts/bench.sh adjacent`` on the request arbiter of commit 2feab6e and
on that of commit f229867 (the same bench in a work tree at commit 593b6da,
whose RTL is that of f229867). Each long step streams one job of 44,000
whole-line 64-byte blocks with the list on a line boundary, ``LIMIT_TAGS``
256 and ``stream_ready`` high. The host keeps 31 request credits granted,
returns each line in the latest free port cycle of its window (230 cycles
while the ring fills, the first 2,000 cycles) and fails the run on a
line later than its window. Beats are counted over 36,000 cycles from
cycle 3,000 of the step, and a step under 32,000 fails the run
(Cosenza-DTE Specification, section 1.2).

The bench of this commit adds four steps after the eight long steps and
the two steps of 16-block jobs of run bench-6. They are given in the
following table.

=========================  ===========  =====  ===========  ====================================
Step                       LIMIT_LINES  Align  Line 0       Host window
=========================  ===========  =====  ===========  ====================================
``l1_h253``                1            0      first        latest free cycle up to 253
``l1_h252``                1            0      first        latest free cycle up to 252
``l2_h253``                2            1      last         latest free cycle up to 253
``l3_h252``                3            2      first        latest free cycle up to 252, and 253
                                                            only where the rest is taken
                                                            (229 and 230 while the ring fills)
=========================  ===========  =====  ===========  ====================================

2 Results
=========

The beats in each new step's window, the port cycles with no line due and
the requests of one and two lines in the window are given in the
following table.

===========  =========================================  ===================================
Step         f229867                                    2feab6e
===========  =========================================  ===================================
``l1_h253``  31,763 beats, 266 empty, 5,034 and 15,350  32,000 beats, 0 empty, 36,000 and 0
``l1_h252``  31,882 beats, 133 empty, 4,517 and 15,675  32,000 beats, 0 empty, 36,000 and 0
``l2_h253``  32,000 beats, 0 empty, 36,000 and 0        32,000 beats, 0 empty, 36,000 and 0
``l3_h252``  32,000 beats, 0 empty, 36,000 and 0        32,000 beats, 0 empty, 36,000 and 0
===========  =========================================  ===================================

The ten steps of run bench-6 give 32,000 beats on both arbiters. On
f229867 the run fails::

    BENCH FAIL jobs of 44000 blocks 1 lines apart, align 0, line 0 first, LIMIT_LINES 1, host window 253-253: 31763 beats in 36000 cycles, under 8 in 9 (32000); jobs of 44000 blocks 1 lines apart, align 0, line 0 first, LIMIT_LINES 1, host window 252-252: 31882 beats in 36000 cycles, under 8 in 9 (32000)

and on 2feab6e it passes in 15.0 s, with every request of the long steps
one line long::

    INFO request shapes: 77624 list, 619075 data held to the merge rules exactly, 747 to their lines only, 438456 cut, 0 empty tags

3 Cause
=======

On f229867 a data read waited for its last line unless fewer tags were
free than ``LIMIT_LINES`` + 1, which at ``LIMIT_LINES`` 1 is two tags. A
read of two lines then often waited one cycle for its second line while a
freed tag stayed unused (15,350 requests of two lines in the ``l1_h253``
window). At a round trip of 252 or 253 cycles the loop of 256 tags has no
spare cycle, so each unused tag cycle is a port cycle with no line due
later (266 at 253 cycles). Commit 2feab6e sends the assembled lines in
every cycle with a free tag, and the port then carries a line in every
cycle of the window.

4 Not met and not run
=====================

The ``l3_h252`` step, which follows the input that showed the loss at
``LIMIT_LINES`` 3 on f229867 (31,834 beats, 2,457 requests of four lines),
gives 32,000 on both arbiters in this bench, so it does not tell the two
apart. A probe copy of the bench (not committed) ran the long job at
``LIMIT_LINES`` 1, 2 and 3, each page alignment and line order, with the
host at 253 and aiming at 252, on f229867: only ``LIMIT_LINES`` 1 with
line 0 first at alignments 0 and 2 fell short (31,763 at 253, 31,882 at
252), and every other case gave 32,000 or 32,001. The state with four or
more free tags and an incomplete read was not reached at ``LIMIT_LINES``
3 or 2, so the mend is shown by the ``LIMIT_LINES`` 1 steps alone.

The case with the first line at 1 modulo 4 gives 32,000 on f229867 in
this bench, where 31,959 and 31,962 were reported for the same input
from another host history. ``MERGE_SOURCES`` 1 was not run, because the
bench does not override the design's parameters. The other eleven runs
are recorded in runs function-22 and function-22b.

The first build of the new steps showed a bench fault: a step that waited
for new limits could resume in the cycle in which the stream checker
reopened the previous step's window, so the count began during the ring
fill (32,962 port cycles counted, 31,459 beats on 2feab6e). Each step now
closes the previous window before it waits.
