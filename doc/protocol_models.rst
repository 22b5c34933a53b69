===============
Protocol models
===============

1 Design
========

The reorder buffer puts out-of-order host completions back in allocation
order. Its correctness rests on the tag ring, the two credit loops of the host
port, the write pool with its forwards, the metadata read-ahead and the
release rule. Two explicit-state models in Murphi check these parts before the
RTL is relied on:

* ``model/ports.m`` follows the messages on the request and completion ports.
  It has no notion of time.
* ``model/pipeline.m`` follows the tag ring and the reorder-buffer pipeline one
  ``core_clk`` cycle per step, with every table that the pipeline reads and
  writes.

Both are compiled by rumur (Debian package ``rumur``) into C verifiers, built
with ``gcc -O2 -mcx16`` and run with 4 threads by ``make model``. The target
lives in ``model/model.mk`` and is not part of CI. A model that does not finish
within 300 seconds fails, as does any property violation or verifier crash.

Line data is abstracted to the ring position that the line was requested for
(tag and wrap bit), and a stray completion carries a value that matches no
position. A line from an earlier use of the same tag, from another tag, or
from a stray is therefore told apart from the right one wherever it ends up.
Fields that hold nothing (a free slot, an empty pool entry, a passed line) are
undefined, which keeps the state space small and turns any read of stale
content into a verifier error.

The properties below are checked in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Property
     - Check
     - Model
   * - Ownership
     - A bank slot is never written while it holds a line still to be read.
       Metadata is never overwritten before it was read ahead. A tag is never
       allocated while in use, and the host is never asked for a tag that it
       still owes.
     - ports, pipeline
   * - Data
     - Every line and its metadata that reach the packer belong to the
       position being passed. A stray is never taken as a requested line, and
       a requested line is never dropped as a stray.
     - ports, pipeline
   * - Order
     - Lines reach the packer in allocation order. The pipeline model tags
       each passed line with an alternating parity and checks it at the FIFO
       input, which catches a lost, repeated or overtaking line.
     - ports, pipeline
   * - Credits
     - Completion credits (host, return queue, pulse, link, completion
       register and pool) always sum to the grant. Request credits sum to
       theirs. No counter goes below zero or above its grant. The packer FIFO
       never overflows and read-path credits are conserved.
     - ports, pipeline
   * - Progress
     - In the port model, every state can drain to an empty ring with every
       credit home (rumur liveness). In the pipeline model, with a
       cooperative host and packer, the head or the packer moves at least once
       in every 9 cycles while work is pending.
     - ports, pipeline

2 Port model
============

2.1 Coverage
------------

The block side holds the ring (head, tail, and per tag the outstanding, done,
list and empty flags), the request-credit counter, the completion-credit
return queue, and per tag whether the line is held in the completion register
or pool, or written to its bank. The host side holds the tags it owes, its
completion credits, the request credits it has still to grant, and a link of
completions sent but not yet at the port.

The model allocates data reads of 1 to 4 consecutive tags, list reads of one
tag and empty records, in ring order. The host answers owed tags in any order.
Strays and duplicates are injected at the port for any tag that is not
outstanding. A line is written to its bank or forwarded when the head passes
it, and every exit from the completion register or pool returns one credit. A
core reset may assert in any state. It resets the host side with the block,
ignores every completion still in the link, and lets the block leave reset
only when the link is empty. This stands for the 256-cycle minimum reset
length, during which every completion in flight arrives and is ignored.

2.2 What is left out
--------------------

The port model has no cycle timing, so the completion register, pool and bank
arbitration appear only as "held" and "banked". It leaves out the displacement
queue slots, job boundaries, the packer, the AHB limits (``LIMIT_TAGS`` and
``LIMIT_LINES``), the fabric reset and the closing of the ports at the first
edge of a reset. The request-credit counter is sized to the host's grant of 2
rather than its 5-bit range. One core reset is allowed per run. The state
after a reset equals the start state, so every state reachable after a later
reset is already reached after the first.

3 Pipeline model
================

3.1 Cycle timing
----------------

The model follows the pipeline of the specification as the table below shows.
A pass in cycle P releases its tag at the end of P, and the tag can be
allocated again in P+1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - A
     - Allocation from the registered free count. Tags become outstanding at
       the end of A.
   * - A+1
     - Request on the port. The host records the owed tags at the end of A+1.
   * - A+1 or later
     - Metadata written from the write queue, at most two halves of one word
       per cycle. ``meta_wptr`` moves with the write edge.
   * - C
     - Completion on the port, at least ``MIN_ROUND_TRIP`` cycles after its
       request. Captured in the completion register at the end of C.
   * - C+1
     - Lookup, then forward to the head, bank write, or write pool. List lines
       go to the displacement queue. The credit is queued when the line
       leaves.
   * - P
     - Head pass from the registered flags, the completion register and the
       read-ahead buffer.
   * - P+1
     - Bank read (the head read owns its bank in this cycle) or forward
       register.
   * - P+2
     - Read bus. The packer FIFO is written at the end of P+2.

The host counts a ``cpl_credit`` pulse at the end of the cycle in which it is
high. The packer pops its FIFO and returns one read-path credit per pop.

3.2 Sizes
---------

The sizes are the smallest at which the ring wraps, two tags share a metadata
word, a head read meets a completion write at one bank, and the read-path
credits run out. At 4 tags and two banks no bank holds the three live tags
that fill the write pool, so a second configuration with one bank, a
one-entry pool and two completion credits covers a full pool and a held
completion register. ``model.mk`` derives it from ``pipeline.m`` by changing
those three constants. The table gives the sizes of the design and of each
model.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 18 12

   * - Item
     - Design
     - pipeline
     - single bank
     - ports
   * - Tags
     - 256
     - 4
     - 4
     - 4
   * - Reorder-buffer banks
     - 4
     - 2
     - 1
     - none
   * - Write pool entries
     - 4
     - 2
     - 1
     - none
   * - Completion credits
     - 5
     - 3
     - 2
     - 5
   * - Read-path credits and packer FIFO
     - 8
     - 2
     - 2
     - none
   * - Request credits
     - 8
     - none
     - none
     - 2
   * - Lines per read
     - 1 to 4
     - 1 to 4
     - 1 to 4
     - 1 to 4
   * - Metadata read-ahead window
     - 4 positions
     - 4 positions
     - 4 positions
     - none
   * - Minimum host round trip
     - 16 cycles
     - 1 cycle
     - 1 cycle
     - none

Completion credits stay one above the pool size, as in the design, so a full
pool with a held completion register takes every credit.

3.3 Minimum round trip
----------------------

A reused tag is protected by the release rule, not by the ring size. The tag
of a line passed in cycle P is released at the end of P, after its metadata
is already in the read-ahead buffer. The line leaves its bank at the edge that
ends P+1. The earliest write of the tag's next line is at the edge that ends
P+3+R, where R is the minimum round trip (allocation in P+1, request in P+2,
completion in P+2+R, lookup and write one cycle after capture). The margin is
2+R cycles and does not depend on the number of tags. The model keeps the
cycle timing of the design and uses R = 1, the smallest value it can express.
Any larger minimum, including the specification's 16 cycles, only widens the
margin.

3.4 Progress check
------------------

The host in the model may wait any time beyond the minimum, and the packer
may stall when its FIFO is full, so a plain deadlock search would not see a
stuck head. A watchdog counts cycles in which work is pending, the inputs are
cooperative (the host answers whenever it owes a line and holds a credit, the
packer pops whenever it holds a line, and the metadata queue writes all it
can), and neither the head nor the packer moves. The model fails on the 9th
such cycle in a row (``STALL_LIMIT`` = 8). The longest legal stall is 7 cycles
with two banks, reached when the host answers the other owed tags before the
head's tag, and 8 cycles with one bank, where the pool drains one write per
free cycle. A limit of 6 fails the first case and a limit of 7 the second, so
8 is the smallest limit that passes both.

3.5 Rotation
------------

Rotating every position and tag by an even amount keeps banks and metadata
halves. The model stores each state with the head at position 0 or 1, which
reduces the state space by up to a factor of 4 at 4 tags.

3.6 What is left out
--------------------

The pipeline model leaves out the request credits (an allocation may happen in
any cycle in which tags are free), the core reset, the host's maximum latency,
the displacement-queue slots of list lines, the job FIFO and everything in the
packer past its input FIFO. The stream stalls only when the packer FIFO is
full. The metadata write queue has no depth limit. Strays are sent only under
rule 3 of section 6.

4 Results
=========

The figures below come from ``make -f model/model.mk model`` (the same target
is reached as ``make model`` from the top level), with rumur 2025.02.02 and 4
threads on a shared host, so run times vary with load. State counts do not.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 16 16

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ports
     - 1,361,714
     - 7,930,506
     - 14 s
     - pass
   * - pipeline
     - 4,166,510
     - 56,790,275
     - 189 s
     - pass
   * - pipeline, single bank
     - 3,084,099
     - 28,694,809
     - 109 s
     - pass

The pipeline model runs at about 20,000 states a second and has the least
margin against the 300-second limit.

Probes that turn a state into an error showed what each configuration
reaches. In the pipeline configuration the write pool never holds more than
one entry and the completion register never holds. In the single-bank
configuration the completion register holds after 9 cycles, and no completion
ever arrives while it holds.

5 Findings
==========

5.1 Request credits lost after a core reset
-------------------------------------------

A host that grants its request credits as soon as its own reset ends loses
them. The host side leaves reset with ``core_rst_n``, but the block leaves
reset 5 ``core_clk`` edges later, and no port accepts a transfer while the
block is in reset. Counterexample, in 3 steps after the start state: the core
reset asserts, the host leaves reset, and the host grants a request credit
while the block is still in reset. The pulse is ignored. Once all 8 grants are
lost the block never issues a request and every job hangs. The host therefore
grants its request credits only after it has counted the first ``cpl_credit``
pulse after the reset, which the block sends in its first cycle out of reset.

5.2 Completion credits lost by a late host
------------------------------------------

If the host side leaves reset after the block, the block's 5 initial
``cpl_credit`` pulses reach a host in reset and are lost. Counterexample: the
core reset asserts, the block leaves reset before the host, and the first
pulse finds the host in reset. The host side must leave reset no later than
``core_rst_n`` rises.

5.3 A stray is taken when it meets an allocation
------------------------------------------------

The ring marks a tag outstanding at the end of its allocation cycle A, and the
request appears on the port in A+1. A completion on the port in cycle A is
looked up in A+1, finds the tag outstanding, and is taken as the line. The
requested line is later dropped and counted as a stray, and the packer
receives the stray's data. Counterexample in the pipeline model, 4 cycles: a
3-line read is allocated, the host receives it, tag 3 is allocated while the
host sends a stray with tag 3, and the lookup takes the stray. Nothing in the
block can tell the two apart, so the specification must give the outcome at
this boundary (section 6, rule 3), and the port model and the final pipeline
model send strays only outside it.

5.4 Forward of a duplicate
--------------------------

A forward from the completion register is correct only for a completion that
the lookup takes. When a duplicate of the head's tag sits in the register in
the cycle that the head passes that tag, the line must come from its bank or
the pool. A variant of the model that forwards on a tag match alone passes the
duplicate to the packer in 7 cycles.

5.5 Minimum round trip not needed by the reorder buffer
-------------------------------------------------------

With the release rule, the model passes at a 1-cycle minimum round trip (see
section 3.3). The 16-cycle minimum is a margin for the reorder buffer, not a
condition of its correctness. The bench still asserts it.

5.6 Checks of the checks
------------------------

Variants with a known fault were run once to confirm that each property
bites. A port model with strays allowed on outstanding tags fails in 4 steps
("stray completion taken as a requested line"). A port model that never
returns the credit of a forwarded line fails the credit invariant in 6 steps.
A port model that neither forwards nor writes the head's line fails the
liveness property. A pipeline model whose read-ahead ignores ``meta_wptr``
fails in 2 cycles ("metadata read before it was written"). None of these
variants is kept in the repository.

6 Rules for the specification
=============================

The models needed the rules below, which the specification states.

1. After a core reset the host grants request credits only after it has
   counted the first ``cpl_credit`` pulse.
2. The host side of both ports is reset with the core and leaves reset no
   later than ``core_rst_n`` rises.
3. A completion on the port in cycle C with tag t is taken as the line of t
   when t is outstanding in C+1, that is when a request covering t appeared
   on the port in or before C+1 and no completion for t has been taken since.
   Otherwise it is dropped, counted in ``STRAY_COUNT`` and flagged in
   ``ERROR.STRAY``.
4. The head forwards from the completion register only a completion that the
   lookup takes (or has taken and holds). A dropped completion is never
   forwarded.
5. A completion held in the completion register is looked up once. The tag
   becomes done at that lookup, the register keeps it marked as taken, and
   the head may forward it while it is held.
6. The head read of a line passed in cycle P occupies its bank in P+1, and the
   write arbitration of P+1 uses that registered read. Each bank that is not
   read takes one write: the oldest pool entry for that bank, else the
   completion register. A pool entry that the head forwards is not written.
7. ``meta_wptr`` counts ring positions whose metadata write edge has passed.
   It passes list and empty tags without a write, in the cycle after their
   allocation. Metadata of a tag allocated in cycle A is written at the edge
   that ends A+1 at the earliest.
8. The read-ahead buffer holds the metadata halves of the 4 positions from the
   head. Each cycle it reads the word of the oldest data position in that
   window that is below ``meta_wptr`` and not yet held, and keeps only the
   halves that qualify. A word with one half written is read again for the
   other half. A pass uses only the buffer, so a read issued in cycle X serves
   a pass in X+2 at the earliest.
9. A bank read and a forward reach the packer FIFO at the same stage (written
   at the end of P+2), so lines from the two sources cannot overtake.
10. A list slot may pass together with the data or empty slot after it. Two
    data slots never pass in one cycle.
11. The credit of a completion that leaves the completion register or pool in
    cycle X is queued at the end of X, and its pulse is on ``cpl_credit`` in
    X+1 at the earliest.

7 Scenarios for the testbench
=============================

Each counterexample and each rule that a model needed gives a bench scenario.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Scenario
     - Expected outcome
   * - M1
     - Core reset at its minimum length in mid traffic. The host side resets
       with ``core_rst_n`` and grants its 8 request credits starting in the
       cycle after the first ``cpl_credit`` pulse.
     - Every grant is counted. The block issues requests again, and the 8th
       outstanding request uses the last grant.
   * - M2
     - Same reset, counting ``cpl_credit`` pulses from the rise of
       ``core_rst_n``.
     - Exactly 5 pulses, the first no earlier than the block's first cycle
       out of reset.
   * - M3
     - A stray for tag t on the port one cycle before the request for t, and
       in a second run two cycles before it.
     - One cycle before: the stray is taken as the line and the requested
       line is counted as a stray. Two cycles before: the stray is dropped
       and counted, and the stream is correct.
   * - M4
     - A line written to its bank waits at the head for its metadata, and a
       duplicate of its tag reaches the completion register in the cycle that
       the head passes it.
     - The stream carries the bank's line. ``STRAY_COUNT`` rises by one.
   * - M5
     - Completions aimed at the bank that the head reads, back to back, so
       that lines wait in the write pool. The RTL's credit loop keeps the
       pool from filling while a line is in the completion register.
     - No line lost or repeated. ``cpl_credit`` returns each credit only
       after its line has left the pool or the register.
   * - M6
     - Single-line reads a few cycles apart, so that the head reaches an even
       tag while the metadata of the odd tag in the same word is unwritten.
     - Both lines are packed with their own offsets.
   * - M7
     - Host at the minimum round trip with tags reused at full rate.
     - Every line and its metadata are those of the current use of the tag.
