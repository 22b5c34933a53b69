==========================================================
Run bench-6: adjacent blocks at the longest round trip
==========================================================

1 Setup
=======

The ``adjacent_full`` run streams one job of 44,000 adjacent 64-byte
blocks, entry i at displacement D + 64i with D a multiple of 64, from a
list that starts on a line boundary. Every block is one whole line, so the
coalescer builds reads of four lines once the first 4 KB page is passed.
``LIMIT_TAGS`` is 256, ``LIMIT_LINES`` 3 and ``stream_ready`` is high in
every cycle. The job is offered once the limits have settled after the
core reset, so every read is held to the merge rules exactly, and the run's
cycles count from that point. The runs differ in two plusargs:
``+align`` is the first data line's position modulo 4 in its 4 KB page,
and ``+order`` returns the lines of each request in order (``first``) or
with line 0 last (``last``).

The host keeps 31 request credits granted and grants each used credit
again in the next cycle. Each line takes the latest free port cycle that
is at least 16 and at most 253 cycles after its request. Lines requested in
the first 2,000 cycles take at most 230 cycles, because the block then
requests up to four lines a cycle while the port returns one. Where every
cycle of a line's window is already taken, a line placed there whose own
window reaches a free earlier cycle moves to it. Completions obey the
block's completion credits, and a line that is still late goes earliest
deadline first. Any line returned more than 253 cycles after its request
fails the run, and the message says whether a credit held it.

Beats are counted over 36,000 cycles from cycle 3,000 of the run. The goal
is 32,000 beats, 8 in 9 (Cosenza-DTE Specification, section 1.2), and a
run with fewer prints BENCH FAIL. The data, request shape, credit and
counter checks of the other runs stay on.

2 Results
=========

Each run was built by ``scripts/bench.sh`` with the bench of commit 6156ef9,
once on the request arbiter of commit f1de29c (before the change of
f229867) and once on the RTL of commit f229867. The beats in the window
are given in the following table.

=====================  ==================  ==================
Run                    RTL f1de29c         RTL f229867
=====================  ==================  ==================
align 0, order first   31877 (0.88547)     32000 (0.88889)
align 1, order first   31757 (0.88214)     32000 (0.88889)
align 2, order first   31635 (0.87875)     32000 (0.88889)
align 3, order first   31998 (0.88883)     32000 (0.88889)
align 0, order last    31635 (0.87875)     32000 (0.88889)
align 1, order last    31635 (0.87875)     32000 (0.88889)
align 2, order last    31635 (0.87875)     32000 (0.88889)
align 3, order last    31635 (0.87875)     32000 (0.88889)
=====================  ==================  ==================

All 8 runs fail on f1de29c and pass on f229867. On f1de29c the first run
reads::

    INFO request shapes: 5500 list, 16378 data held to the merge rules exactly, 0 to their lines only, 5378 cut for tags, 0 empty tags
    INFO completion port: 35862 cycles sent, 0 held for a credit, 138 with no line due
    BENCH FAIL 31877 beats in 36000 cycles, under 8 in 9 (32000) (test adjacent_full, core cycle 50851, 45155420)

and on f229867::

    INFO request shapes: 5500 list, 43787 data held to the merge rules exactly, 0 to their lines only, 32787 cut for tags, 0 empty tags
    INFO completion port: 36000 cycles sent, 0 held for a credit, 0 with no line due

No line came back later than 253 cycles, and no completion credit held a
line, in any of the 16 runs. The other 12 runs pass on both RTLs with
their figures of run bench-5, except ``adjacent`` on f229867, which gives
2669 beats in 3,000 cycles (2660 on f1de29c).

3 Cause
=======

On f1de29c a data read waits until its assembly is complete. Once the
ring is full, tags come free one a cycle, and a read of four lines waits
for four of them, so a freed tag can stay unused for up to three cycles.
At the longest round trip each such cycle is a port cycle with no line due
253 cycles later, and the beats of the window fall short by 8 in 9 of those
cycles (138 port cycles and 123 beats in the first run). With line 0 of
each read last, lines 1 to 3 of a read are released only after line 0, up
to 3 cycles beyond the 256-cycle loop of the tag ring (Cosenza-DTE
Specification, section 12.1), and every alignment gives the same figure.

Commit f229867 sends the lines assembled so far as soon as fewer tags are
free than the largest read. In the first run 32,787 of the 43,787 data
requests are then cut to the free tags, 49,186 of all 49,287 requests have
one line, and the port carries a line in every cycle of the window.

4 Not met and not run
=====================

The run ``align 3, order first`` falls short on f1de29c by only 2 beats,
so of the 8 runs it is the weakest check of the change.

On f229867 the ``order`` plusarg changes little, because only about 100
of a run's 49,000 requests have more than one line.

The 8 runs take the bench to 20 runs, and sign-off's design group allows
at most 12. ``signoff run signoff/dte.toml --only design`` fails with::

    fail bench/runs: 20 runs (at most 12)

so the function step of CI fails until the runs are merged. The 20 runs
took 16.0 s together on f229867 and 11.7 s on f1de29c, under the bench's
40 s.

The host moved a line to an earlier cycle 2 times a run, and 8 times in
the run ``align 3, order first`` on f1de29c. In each run 18 to 23 lines
still found their window taken and went earliest deadline first, all
within 253 cycles. A copy of the bench without the move, built in the
build folder and not committed, ran the 8 runs on f1de29c only. It gave
31878, 31756 and 31635 beats for alignments 0 to 2 with lines in order and
31634 for every alignment with line 0 last, within one beat of the table.
In the run ``align 3, order first`` it failed before the window::

    BENCH FAIL line of tag 207 returned 254 cycles after its request, with no free port cycle in its window (test adjacent_full, core cycle 12021, 10675092)

That copy was not run on f229867.

``MERGE_SOURCES`` 1 was not run, because the bench does not override the
design's parameters. Coverage, mutants and the gate-level runs of sign-off
were not run on this bench.
