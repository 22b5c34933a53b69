==========================================================
Run bench-6: adjacent blocks at the longest round trip
==========================================================

1 Setup
=======

Each full-rate step streams 44,000 64-byte blocks, each one whole line, at
the longest host round trip. ``LIMIT_TAGS`` is 256, ``LIMIT_LINES`` 3 and
``stream_ready`` is high in every cycle. The host keeps 31 request credits
granted and grants each used credit again in the next cycle. Each line
takes the latest free port cycle that is at least 16 and at most 253
cycles after its request, and lines requested in the first 2,000 cycles
take at most 230 cycles, because the block then requests up to four lines
a cycle while the port returns one. Where every cycle of a line's window
is already taken, a placed line whose own window reaches a free earlier
cycle moves to it. Any line returned more than 253 cycles after its
request fails the run. The job is offered once the limits have settled,
so every read is held to the merge rules exactly. Beats are counted over
36,000 cycles from cycle 3,000 of the step, and a step with fewer than
32,000 (8 in 9, Cosenza-DTE Specification, section 1.2) fails the run.

The steps are given in the following table.

=================  =====================================================================
Run                Steps after the run's own window
=================  =====================================================================
``adjacent``       One job of 44,000 adjacent lines, list on a line boundary, first line
                   at each position 0 to 3 modulo 4 in its 4 KB page, line 0 of each
                   request returned first and then last (8 steps); then 2,750 jobs of
                   16 adjacent lines, line 0 first and last (2 steps)
``jobs16``         2,750 jobs of 16 blocks on every other line, line 0 first (1 step)
=================  =====================================================================

The eight cases of the one long job were first separate runs (bench of
commit 6156ef9). That took the bench to 20 runs, and sign-off's design
group allows 12, so they became steps of ``adjacent`` (commit 471b18b);
the short jobs followed (commits 9011f34 and 14b28e2).

2 Results
=========

The beats in each step's window are given in the following table, on the
request arbiter of commit f1de29c and on that of commit f229867. The
first two columns are the separate runs of commit 6156ef9's bench, the
last two the ``adjacent`` run of commit 471b18b's bench.

=====================  ==========  ==========  ==========  ==========
Step                   f1de29c     f229867     f1de29c     f229867
                       (runs)      (runs)      (steps)     (steps)
=====================  ==========  ==========  ==========  ==========
align 0, line 0 first  31877       32000       31877       32000
align 1, line 0 first  31757       32000       31756       32000
align 2, line 0 first  31635       32000       31635       32000
align 3, line 0 first  31998       32000       31998       32000
align 0, line 0 last   31635       32000       31635       32000
align 1, line 0 last   31635       32000       31635       32000
align 2, line 0 last   31635       32000       31635       32000
align 3, line 0 last   31635       32000       31635       32000
=====================  ==========  ==========  ==========  ==========

Every case fails on f1de29c and passes on f229867. With the bench of
commit 14b28e2 on the RTL of f229867 the two steps of jobs of 16 adjacent
lines and the step of jobs of 16 blocks on every other line also give
32,000 beats, and the 12 runs pass in 17.1 s (``adjacent`` 10.1 s). On
f1de29c the first case reads::

    INFO request shapes: 5500 list, 16378 data held to the merge rules exactly, 0 to their lines only, 5378 cut for tags, 0 empty tags
    INFO completion port: 35862 cycles sent, 0 held for a credit, 138 with no line due

and on f229867 the whole ``adjacent`` run::

    INFO request shapes: 44624 list, 351164 data held to the merge rules exactly, 429 to their lines only, 262352 cut for tags, 0 empty tags
    INFO completion port: 36000 cycles sent, 0 held for a credit, 0 with no line due

No line came back later than 253 cycles, and no completion credit held a
line, in any step. The other runs give their figures of run bench-5 on
both RTLs, except the window of ``adjacent`` on f229867, 2669 beats in
3,000 cycles (2660 on f1de29c).

3 Cause
=======

On f1de29c a data read waits until its assembly is complete. Once the
ring is full, tags come free one a cycle, and a read of four lines waits
for four of them, so a freed tag can stay unused for up to three cycles.
At the longest round trip each such cycle is a port cycle with no line due
253 cycles later (138 port cycles and 123 beats in the first case). With
line 0 of each request last, lines 1 to 3 are released only after line 0,
up to 3 cycles beyond the 256-cycle loop of the tag ring (Cosenza-DTE
Specification, section 12.1), and every alignment gives the same figure.

Commit f229867 sends the lines assembled so far as soon as fewer tags are
free than the largest read. In the first case 32,787 of the 43,787 data
requests are then cut to the free tags, 49,186 of all 49,287 requests have
one line, and the port carries a line in every cycle of the window.

4 Not met and not run
=====================

The case ``align 3, line 0 first`` falls short on f1de29c by only 2
beats, so it is the weakest check of the change. With line 0 last the
present RTL changes little, because only about 100 of a case's 49,000
requests have more than one line. The steps of short jobs were run on
f229867 only.

A copy of the bench without the host's move to an earlier cycle, built in
the build folder and not committed, ran the eight cases on f1de29c only.
It gave 31878, 31756 and 31635 beats for alignments 0 to 2 with line 0
first and 31634 for every alignment with line 0 last. In the case ``align
3, line 0 first`` it failed before the window, a line of tag 207 returned
254 cycles after its request with no free port cycle in its window.

``MERGE_SOURCES`` 1 was not run, because the bench does not override the
design's parameters.
