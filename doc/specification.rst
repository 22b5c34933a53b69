=========================
Cosenza-DTE Specification
=========================

Cosenza-DTE is the indexed-block datatype engine of an 800G NIC. A job names a list of
(displacement, length) pairs in host memory. The engine fetches the list, reads the blocks that it
names with as few line reads as it can, puts the out-of-order completions back in list order and
packs the bytes into 64-byte beats for the packet builder. The NIC holds two instances, one for each
400G port.

The block is implemented flat in ASAP7 as one level with the top module ``dte``, at 1.125 GHz. The
second revision places and routes the same netlist again on an outline that cedes a strip of the
north edge, and is signed off as ``dte_shrink``. The ports and their transfer rules are given in the
Cosenza-DTE Interface Specification.


1 Function
----------

1.1 Data flow
~~~~~~~~~~~~~

Data flows from the west edge (host) to the east edge (packet builder). The send engine hands over a
descriptor on the north edge. The list prefetcher reads the job's list a host round trip ahead of
the data into the displacement queue. The read coalescer turns the list into line records and merges
them into reads of one to four lines. Each line takes a tag from a ring of 256, and the tag of a
data line is its slot in the reorder buffer. Completions arrive in any order and are written into
their slots over one write bus. The head of the ring passes the lines in allocation order to the
byte packer, which appends the kept byte ranges to a merge accumulator and sends full beats.

The units are listed in the following table. Each is one module, or a small group of modules, with
one module per file.

================  ======================================  =================================================
Unit              Module                                  Function
================  ======================================  =================================================
Job intake        ``dte_intake``                          Descriptor pin register and 4-entry descriptor queue
List prefetcher   ``dte_prefetch``                        List reads, displacement queue slots, job record FIFO
Read coalescer    ``dte_coalesce``                        Merge rules of section 4, line records, job IDs to the packer
Request arbiter   ``dte_request``                         Record buffer, read assembly, tag allocation, request
                                                          credits, metadata write queue
Tag ring          ``dte_tag_ring``                        Per-tag state, allocation at the tail, registered head
Reorder buffer    ``dte_rob``                             Completion register, write pool, write bus, banks, head
                                                          reader, metadata read-ahead, read path
Byte packer       ``dte_packer``, ``dte_rotator``         Line FIFO, rotators, merge accumulator, job FIFO, stream register
Event counters    ``dte_counters``                        Five 32-bit counters in the core domain
Register slave    ``dte_ahb``                             AHB-Lite registers on ``fabric_clk``
Crossings         ``dte_sync``, ``dte_sync_handshake``    Two-flop synchronizer and four-phase word transfer
Reset             ``dte_reset_sync``                      Reset synchronizer and port closing, one per domain
Wrappers          ``dte_sram_64x256``,                    Macros and the integrated clock gate behind wrappers
                  ``dte_sram_128x64_2p``,
                  ``dte_clock_gate``
================  ======================================  =================================================

The sizing parameter ``MERGE_SOURCES`` is the number of rotators in the packer and the number of list
entries that the coalescer takes in a cycle. A line record names at most two ranges, so a third
rotator would never receive a range, and trial synthesis compared 1 and 2 only. Its results are given
in the following table.

=================  ======  ==========
``MERGE_SOURCES``  Cells   Flip-flops
=================  ======  ==========
1                  89,084  21,624
2                  96,741  21,923
=================  ======  ==========

At RTL freeze (commit ede7b5a) synthesis gives 99,901 cells and 24,304 flip-flops with 2. A step
moves 7,657 cells against the estimate of roughly 6,000. The planned size of about 50,000
placed cells is corrected to the measured one. Neither setting comes near the plan, and 2 gives the
small-block rate of section 1.2, so ``MERGE_SOURCES`` stays 2.

1.2 Performance
~~~~~~~~~~~~~~~

The performance targets are given in the following table.

=============================================  ============================================================
Figure                                         Target
=============================================  ============================================================
Stream rate                                    8 beats in 9 cycles (64 GB/s) where each line read carries
                                               64 bytes of the string, as with line-aligned blocks of a
                                               multiple of 64 bytes, separate or adjacent
Coalescer rate                                 ``MERGE_SOURCES`` list entries a cycle
Small blocks through the completion port       8/(1 + r) blocks a cycle, r data records for each list line
Head line completion to its first beat         at most 8 cycles
Shortest job at full rate, back to back        16 blocks of 64 bytes, list starting on a line boundary
=============================================  ============================================================

With line-aligned blocks of 64 bytes, 8 data lines and 1 list line arrive at the completion port
every 9 cycles, so the port is full at the stream rate and the ring must turn one tag a cycle. Other
blocks run at the completion port's bound of one line a cycle, because a line takes one port cycle
however few bytes of the string it carries.

Smaller blocks meet the same bound, and their figures are for ``MERGE_SOURCES`` = 2. Every data
record and every list line is one line on the port, and a list line carries 8 entries. When 8 blocks
give r data records they take 1 + r port cycles, so the rate is at most 8/(1 + r) blocks a cycle. A
record holds at most two blocks, which makes r at least 4 when every block has bytes, and the bound
is then 1.6 blocks a cycle. Blocks of 16 bytes that follow each other reach it with 4 data lines and
1 list line for 8 blocks. The requirement that smaller blocks run at up to two a cycle is the
coalescer's rate, which is reached only where the port is not the limit, such as a run of empty
blocks. The ``small`` run, with blocks of 1 to 32 bytes at random offsets, measures about 1.0 to 1.1
blocks a cycle. With ``MERGE_SOURCES`` = 1, the coalescer's one entry a cycle bounds small blocks at
one a cycle.

The rates hold in steady state. While the ring fills, the block requests lines faster than the
completion port returns them, so the rates are measured once the ring is full, with every line
returned within 253 cycles (225 ns) of its request.


2 Data formats
--------------

Byte k of a line, a beat or a list entry is bits 8k+7:8k. Multi-byte fields are little-endian.

2.1 Descriptor
~~~~~~~~~~~~~~

A descriptor is one 128-bit word on ``desc_data``. Its fields are given in the following table.

=========  ===========  ==========================================================================
Bits       Field        Meaning
=========  ===========  ==========================================================================
63:0       list base    Byte address of the job's first list entry. Bits 2:0 are treated as zero.
95:64      block count  Number of list entries (0 is allowed)
111:96     job ID       Returned on ``stream_job`` with each beat of the job
127:112    reserved     Ignored
=========  ===========  ==========================================================================

2.2 List entry
~~~~~~~~~~~~~~

A list entry is one 64-bit word. Entry i of a job lies at list base + 8i, modulo 2\ :sup:`64`. A
list line holds 8 entries, and entry j of a line is bits 64j+63:64j of the line. The fields of an
entry are given in the following table.

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
47:0       displacement  Unsigned offset of the block from the list base
63:48      length        Length of the block in bytes (0 is allowed)
=========  ============  ===============================================

2.3 Output stream
~~~~~~~~~~~~~~~~~

The output of a job is the byte string formed by its blocks in list order, each block in address
order. A block of length 0 adds nothing. The string is cut into beats of 64 bytes. Byte k of beat b
is byte 64b + k of the string. The last beat carries the remaining 1 to 64 bytes and has
``stream_last`` set. A job whose string is empty (block count 0, or every length 0) produces one beat
with ``stream_last`` set, ``stream_bytes`` zero and zero data. Bytes of a beat at and above
``stream_bytes`` are zero. Jobs come out in descriptor order, and no beat holds bytes of two
jobs.

2.4 Line record and metadata
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coalescer turns a job into line records in list order. A record names one line address and
carries a 32-bit metadata half that travels with the line to the packer. The metadata of tag t is
held in ``u_meta`` at word t[7:1], in bits 31:0 for t[0] = 0 and bits 63:32 for t[0] = 1. The fields
of a metadata half are given in the following table.

=======  ==============  =========================================================
Bits     Field           Meaning
=======  ==============  =========================================================
5:0      range0 first    First byte of range0 in the line
11:6     range0 last     Last byte of range0 in the line
12       range0 valid    range0 is kept
18:13    range1 first    First byte of range1
24:19    range1 last     Last byte of range1
25       range1 valid    range1 is kept
26       job end         The record is the job's last
31:27    zero
=======  ==============  =========================================================

range0 holds the earlier block in list order, and the packer appends range0 before range1. The
first and last fields of a range that is not valid are zero. An empty record (section 4.4) has only
the job-end bit set, 0x0400_0000.


3 Data address rule
-------------------

The data address of a block is the list base plus the zero-extended displacement, modulo
2\ :sup:`64`. The block's bytes are those at the data address up to the data address plus the length
minus one, modulo 2\ :sup:`64`, so a block that runs past the top of the address space continues at
address 0. Host byte A lies in line A[63:6] at byte A[5:0]. The list base used here is the one with
bits 2:0 cleared.


4 Merge rules
-------------

4.1 Line records
~~~~~~~~~~~~~~~~

A block of one line gives one record. A block that spans several lines gives one record a line. The
first record keeps bytes from the start offset to 63, middle records keep bytes 0 to 63 and the last
keeps bytes 0 to the end offset. Blocks of length 0 are skipped and change neither the open line nor
the open read. The open line and the open read are therefore those of the last block with bytes in
the same job, and the rules below compare a block with that one.

4.2 Ranges within a line
~~~~~~~~~~~~~~~~~~~~~~~~

A block that starts in the open line adds a range to that line's record when the record holds fewer
than two ranges and the sum of the two range lengths stays at most 64, so overlapping bytes count
twice. Otherwise the open line is closed and the block starts a new read with a new record of the
same line address. That line is then read again under a new tag. This applies to repeated and
overlapping blocks, which are delivered as often as the list names them.

4.3 Reads
~~~~~~~~~

A read covers 1 to 4 consecutive lines and takes that many consecutive tags. A block, or the next line
of a block, continues the open read when it starts in the line after the open read's last line, the
read then has at most ``LIMIT_LINES`` + 1 lines, and the new line lies in the same 4 KB page (equal
address bits 63:12). Any other block starts a new read. A job's first block always starts a new read
and its last record always closes one, so no read or record holds lines of two jobs.

The request arbiter sends the lines assembled so far in every cycle in which a tag is free. A grant
is the least of the assembled lines, the free tags and ``LIMIT_LINES`` + 1. The lines left over, and
the read's lines that are assembled after a grant, go in the next grants, so a read may leave as
several requests of consecutive lines and tags. The coalescer passes one line record a cycle, so a
read of adjacent blocks leaves one line a request while tags are free. A request has more lines only
where they were assembled in cycles with no free tag, a list read, no request credit or a full
metadata write queue (section 5.6). ``LIMIT_LINES`` is applied in both the coalescer and the request
arbiter, so a limit written while a read is assembled still holds. List reads are one line each and
take tags from the same ring. A list read is issued before a data read when both are ready, and a
list allocation takes the whole cycle.

4.4 Job boundaries
~~~~~~~~~~~~~~~~~~

The job's last record carries the job-end bit. Because a job can end in empty blocks, the open line
is held until the next block with bytes, or the end of the job, is known. A job with no byte gets one
empty record. The empty record issues no read and uses no request credit. Its tag is allocated as
done and is passed by the head without a bank read, and the packer then sends the zero-byte last
beat.

4.5 Example
~~~~~~~~~~~

The example below uses a list base of 0x1000 and line L0 at 0x1000, so L1 is at 0x1040 and L2 at
0x1080. ``LIMIT_LINES`` is 3. The blocks and the records that they give are listed in the following
table.

=====  ============  ======  ===========================  ==========================
Block  Displacement  Length  Records                      Read
=====  ============  ======  ===========================  ==========================
1      0x000         64      L0 [0, 63]                   A, line 0
2      0x040         100     L1 [0, 63], L2 [0, 35]       A, lines 1 and 2
3      0x0A4         20      L2 adds [36, 55]             A (L2 now holds two ranges)
4      0x0B0         8       L2 [48, 55], job end         B, one line (L2 read again)
5      0x0C0         0       none
=====  ============  ======  ===========================  ==========================

Read A covers 3 lines from 0x1000 on tags 1 to 3, and read B 1 line from 0x1080 on tag 4. With tags
and request credits free, read A leaves as three requests of one line (section 4.3). The job's string
is 192 bytes, so it gives 3 beats, and the last beat has 64 bytes.


5 Tag ring and reorder buffer
-----------------------------

5.1 Tags and slots
~~~~~~~~~~~~~~~~~~

The ring holds 256 tags, allocated in order at the tail and released in order at the head. The tag
of a data line is its reorder-buffer slot. The bank is t[1:0] and the row is t[7:2], so consecutive
lines fall in different banks. Each bank is a pair of 64x256 macros, ``u_rob_lo_b`` for bytes 0 to 31
and ``u_rob_hi_b`` for bytes 32 to 63. The state held for each tag is given in the following table.

===============  =====  ===================================================================
Field            Bits   Meaning
===============  =====  ===================================================================
outstanding      1      A completion is expected for the tag
done             1      A completion for the tag has been taken
list             1      The tag belongs to a list read
empty            1      The tag belongs to an empty record
dq_slot          6      Displacement-queue slot of a list read
===============  =====  ===================================================================

Only the outstanding flag is reset. The other fields are written at allocation.

5.2 Allocation
~~~~~~~~~~~~~~

In allocation cycle A the request arbiter decides from the registered free-tag count and the
registered request-credit count, takes n tags at the tail and loads the request register, so
``req_valid`` is high in cycle A+1. The tags become outstanding at the end of A. An allocation is
made only while the allocated tags stay at or below ``LIMIT_TAGS`` as it stood in the core in cycle
A-1. The free-tag count is a register updated at the end of each cycle, so a tag released at the end
of cycle X can be allocated in cycle X+1. An empty record takes one tag, allocated done and not
outstanding, and no request credit. After a core reset the tail and the head are at tag 0.

5.3 Completion handling
~~~~~~~~~~~~~~~~~~~~~~~

A completion at the port in cycle C is captured at the end of C in the completion register. In cycle
C+1 the ring is looked up with its tag, and the outcome is given in the following table.

=======================================  ==============================================================
Lookup result                            Action in cycle C+1
=======================================  ==============================================================
Tag not outstanding                      Dropped and counted as stray. The tag's flags are unchanged.
List tag                                 Loaded into the displacement-queue write register and written
                                         at ``dq_slot`` in C+2. Tag done.
Data tag passed by the head              Forwarded from the completion register and never written. Tag
                                         done and released.
Data tag chosen for the write bus        Loaded into the write register and written into its bank in
                                         C+2. Tag done.
Any other data tag                       Moved into the write pool, or retained in the completion
                                         register when the pool is full. Tag done.
=======================================  ==============================================================

A tag is outstanding from the end of its allocation cycle until a completion for it is taken. Empty
and free tags are never outstanding. The take depends on the lookup alone, not on the head pass, and
the ring sets done only for a tag that was outstanding, so a dropped completion changes no flag. A
list line takes the displacement-queue macros ahead of the coalescer's read in C+2, and its slot
counts as written from C+3.

The tag and data of the completion register are loaded at the end of every cycle in which the host
holds a completion credit, whether a completion arrives or not. The register's valid flag follows
``cpl_valid`` alone, and a load without a completion is never used. The block counts the host's
credits in a register that is 0 after a core reset. A ``cpl_credit`` pulse adds one at the end of its
cycle and each completion takes one at the end of its cycle. The host can use a credit only from the
cycle after its pulse, when the count already holds it, so the pulse itself is not part of the load
condition. The count never exceeds 5.

5.4 Write bus and write pool
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank pin is driven from a register. One write register feeds a single 512-bit write bus that
every column taps, so at most one bank is written in a cycle. The line for the write register is
chosen in cycle X from registered state and written into its bank in X+1. The candidate of cycle X
is the data slot that the head may pass in X (the head slot, or the slot after a list head slot),
and its bank is the one that the head may read in X+1. The line is chosen as given in the following
table, with the first row that applies taken.

========  =======================================================================
Priority  Line written
========  =======================================================================
1         Oldest pool line whose bank is not the candidate's
2         Line in the completion register whose bank is not the candidate's
3         Oldest other pool line, else the line in the completion register
========  =======================================================================

A line that holds the candidate's tag is never written, because the head forwards it when it
passes. A line chosen under priority 3 lies in the candidate's bank. If the head then passes the
candidate from its bank, the write is cancelled for that cycle and the line stays where it is, so a
read and a write never meet at one bank.

The write pool holds 4 lines (tag and data) shared by all banks. A data line in the completion
register that is neither forwarded nor written moves into the pool. The lowest free pool entry loads
the completion register's tag and data in every cycle in which the register holds a completion,
before the lookup has told a data line from a list or a stray; only the entry's valid flag waits
for that decision, so the entry's load enable comes from registers alone. When the pool is full the line
is retained in the completion register for another cycle with its tag already taken, and from there
it is written or forwarded like a pool line. This could happen only with all 5 completion credits
inside the block, in the 4 pool lines and the register, so no completion can arrive while a line is
retained. The host then holds no credit, and the register is not loaded until the retained line
has left. With the credit loop of section 12.3 it never happens (section 11.2), and the path stands
as a guard. The credit count is derived in section 12.3.

5.5 Head and release
~~~~~~~~~~~~~~~~~~~~

The ring's head state is registered. It gives the head position and, for the head slot and the slot
after it, the valid, done, list and empty flags. A take in C+1 reaches the done flag in C+2, so the
head also passes a slot whose tag matches the completion register in C+1. The match counts only for
a completion that the lookup takes in that cycle, or for a retained line. A duplicate of a done tag
is never forwarded, and the head then takes the line from its bank or the pool.

In a cycle the head passes one data slot, one empty slot, one list slot, or a list slot together with
the data or empty slot after it. A list slot passes when it is done or matches the completion
register. A data slot passes when it is done or matches the completion register, a read-path credit
is free and its metadata half is in the read-ahead buffer. An empty slot passes when a read-path
credit is free. A passed data slot is read from its bank, with priority over the write bus at that
bank, or forwarded from the completion register or the pool. Its tag is released at the end of the
cycle and is free from the next.

Only the control path (tag, done flag, register match and head compare) lies on the tag loop of
section 12.1. No pipeline stage may be added to it.

5.6 Metadata read-ahead
~~~~~~~~~~~~~~~~~~~~~~~

The request arbiter writes each record's metadata half through a write queue of two entries, each
holding the up to four halves of one read. The queue writes one or two halves a cycle, two when they
share a word, through registered ``u_meta`` write pins. It exports ``meta_wptr``, a register holding
the ring position before which every data tag's metadata was written at least one edge earlier. List
and empty positions pass ``meta_wptr`` without a write.

The reorder buffer keeps the metadata halves of the 8 ring positions from the head. Each cycle it
reads one ``u_meta`` word for the oldest positions in that window that are below ``meta_wptr`` and not
yet held, and keeps only the halves below ``meta_wptr``. A word with one half written is read again
for the other half. A pass uses only the buffer. When list and empty slots let the head overtake the
read pointer, the pointer restarts at the head. The metadata leaves with the line, so a released
tag's new metadata can overwrite the old one at once.

5.7 Read path
~~~~~~~~~~~~~

The bank read is a registered stage. For a pass in cycle P the bank pins are loaded at the end of P,
the bank is read in P+1, the read bus carries the line across the core to the packer's input
register at the end of P+2, and the packer's line FIFO is written at the end of P+3. A forwarded line
is loaded into the forward register at the end of P and held for one cycle, so it reaches the FIFO at
the same stage and the two sources cannot overtake each other. The FIFO holds 8 lines and the reorder
buffer holds 8 read-path credits. A pass takes one and the packer returns one for each line that it
pops, so a pass always has room and nothing is dropped when the stream stops.

The head line's path to the stream port is given in the following table, in cycles after the cycle C
in which its completion is at the port. The first beat is on the port in C+8, exactly at the limit of
8 cycles, so no stage can be added on this path.

=====  ===============================================================
Cycle  Stage
=====  ===============================================================
C      Completion at the west pins, captured in the completion register
C+1    Ring lookup, head pass on the register match, forward register
C+2    Forwarded line held (bank read for a line already in its bank)
C+3    Read bus across the core to the packer's input register
C+4    Packer line FIFO
C+5    Pass register with range decode and byte masks
C+6    Rotators and the fill-level loop
C+7    Merge accumulator, stream output register loaded at the end
C+8    First beat on ``stream_valid``
=====  ===============================================================


6 Byte packer
-------------

Each cycle the packer takes the line at the FIFO head into its pass register with up to
``MERGE_SOURCES`` ranges, range0 first. With one source, a line with two ranges takes two cycles. Each
range goes through a separate ``dte_rotator``, a 64-byte byte rotator with a 6-bit amount, so that its
first byte lands at the current fill level modulo 64. Byte masks split the rotated bytes between the
current beat and the carry. The fill level is updated as (fill + len0 + len1) modulo 64, a one-cycle
loop that the architecture fixes.

The fill level is held in one register (``fill``) and in one copy for each slice of each rotator. A
slice is 8 bytes (64 bits) of the rotator at every one of its six steps, so the packer holds
2 x 8 copies of 6 bits. The next fill level is formed once from ``fill`` and loaded into ``fill`` and
every copy in the same cycle, so the loop stays one cycle long. Each slice forms its own rotate
amount (the range's start less the fill level) from its own copy, and that amount drives the selects
of the slice's 64 bits alone. The range start stays one register for each source (``pass_start``)
and feeds the subtractors of all eight slices. ``fill`` also gives the accumulator its fill level for
the next stage.
Flat synthesis merges registers that load the same value, so the processes of ``fill`` and of every
copy carry the ``keep`` attribute (on the variable alone the attribute does not hold them). An
assertion checks in every cycle that each copy equals ``fill``.

A beat is sent when 64 bytes are collected, or at a job end with the remaining bytes. When a job-end
line needs two beats (fill plus its bytes above 64), the packer holds its input for one cycle to send
the second. The job FIFO holds 32 job IDs and its head drives ``stream_job``. The coalescer pushes a
job's ID when it takes the job's record, ahead of the job's first line record, and the packer pops it
at each last beat. Its ready output to the coalescer is a register that is low while the FIFO holds
32 IDs. The output is a stream register with a skid buffer of one beat. Of the packer's clock-gate
enables only the stream register's sees ``stream_ready``, and a beat that is not taken stays on the
port unchanged. The skid register is loaded with every beat that is formed while ``stream_valid`` is
high, and it is marked valid only when ``stream_ready`` is low in that cycle. No beat is formed while
the skid register holds a valid beat, so that beat is never overwritten.


7 Registers and crossings
-------------------------

The AHB-Lite slave and its registers run on ``fabric_clk``. The five event counters live in the core
domain and reach the fabric registers through the status handshake, a four-phase request and
acknowledge transfer of one 160-bit word. The limits ``LIMIT_TAGS`` and ``LIMIT_LINES`` are fabric
registers and reach the core through the config handshake, an 11-bit word. Each handshake runs
continuously and starts a new transfer as soon as the last one completes. Its source data register
has no reset and is not loaded while the source domain is in reset. Its request and acknowledge
flops are reset by the domain they belong to. The two words are given in the following table.

========  ==========  ============================  ==============================
Word      Bits        Field                         Core-side value in reset
========  ==========  ============================  ==============================
Status    31:0        ``STRAY_COUNT``               0
Status    63:32       ``MISALIGNED_COUNT``          0
Status    95:64       ``JOB_COUNT``                 0
Status    127:96      ``BEAT_COUNT``                0
Status    159:128     ``REQUEST_COUNT``             0
Config    8:0         ``LIMIT_TAGS``                256
Config    10:9        ``LIMIT_LINES``               3
========  ==========  ============================  ==============================

Each counter registers its events first and counts in two 16-bit halves with a registered carry.
Its value therefore trails an event by the 2 edges of the event register and 2 cycles of its own, and
it is always whole when copied. Away from a reset, a status word read over AHB is at most 24
``core_clk`` cycles old, and a limit write reaches the core within 10 ``fabric_clk`` cycles. These
figures are measured on the RTL and lie within the bounds of the Cosenza-DTE Interface Specification,
section 8.4, which also gives the register map.

``STRAY`` and ``MISALIGNED`` in the ``ERROR`` register are set in the fabric domain when the received
copy of the matching counter changes to a value other than zero. The received copy is cleared by the
fabric reset. A fabric reset alone therefore sets the bit again when the first status word after the
reset holds a count that is not zero.


8 Clocks, resets and modes
--------------------------

8.1 Clocks
~~~~~~~~~~

The clocks are given in the following table. ``core_clk`` is half of a PCIe Gen6 x16 link (64 GB/s)
at 64 bytes a cycle, plus one completion cycle in nine for list lines.

==============  ================  ==============  =============================================
Clock           ``func``          ``shift``       Domain
==============  ================  ==============  =============================================
``core_clk``    888.8 ps          5.0 ns          Every unit except the register slave
``fabric_clk``  2.0 ns            5.0 ns          Register slave, limit registers, status copy
==============  ================  ==============  =============================================

The two clocks are asynchronous. Only ``dte_sync`` and ``dte_sync_handshake`` carry signals between
them. The synchronizer stages of ``dte_sync`` have no reset.

8.2 Reset sequence
~~~~~~~~~~~~~~~~~~

Each domain has a reset input, active low and asserted asynchronously. ``dte_reset_sync`` feeds it
through two asynchronous-assert flops, which are the only flops with an asynchronous reset and stay
out of the scan chains, and then through three plain flops p1, p2 and p3. The port-closing signal is
p2 or p3. The domain's synchronous reset is p3, which also forces the domain's clock gates open. Port
output registers are cleared by the closing signal and all other registers by the reset. The events
are given in the following table, in rising edges of the domain's clock.

=======================================  =================================================================
Edge                                     Event
=======================================  =================================================================
Reset input falls                        Synchronizer output asserted at once
1st edge after the fall                  p1 set
2nd edge                                 p2 set, closing signal asserted
3rd edge                                 Port outputs cleared (ports closed), p3 set, reset asserted
4th edge                                 Other registers with a reset cleared, port inputs ignored
Reset input rises                        Synchronizer starts to release
2nd edge after the rise                  Synchronizer output released
3rd, 4th, 5th edges                      p1, p2, p3 cleared, closing signal and reset released at the 5th
6th edge                                 Port inputs sampled again, port outputs may assert
=======================================  =================================================================

When the rise falls inside the synchronizer's resolution window, the release takes one more edge.
What each port does at these edges is given in the Cosenza-DTE Interface Specification, section 7.1.

8.3 Core reset alone
~~~~~~~~~~~~~~~~~~~~

A core reset abandons all jobs, outstanding reads and lines held in the block. It clears the ring,
the request credit count, the completion credit state and the five counters, and holds the core
copies of the limits at 256 and 3. Completions that arrive while the domain is in reset are dropped
without a count. After the reset the block grants five completion credits again and waits for
request credits from the host, which follows the rules of the Cosenza-DTE Interface Specification,
section 7.2.

The fabric domain keeps running. AHB accesses complete as usual, and while the core is in reset the
counter registers show the last status word received before it. The fabric side of the config
handshake keeps its word on offer through the reset, so the core uses the fabric registers' limits
from its 2nd cycle out of reset, except that a limit written during the reset, or in the 16
``fabric_clk`` cycles before it, is in force within 96 ``core_clk`` cycles after the reset ends. The
word on offer may have been loaded before such a write, so the core first uses the older value and
takes the new one a transfer later. The bound on counter reads after the reset is given in the
Cosenza-DTE Interface Specification, section 8.4.

8.4 Fabric reset alone
~~~~~~~~~~~~~~~~~~~~~~

A fabric reset returns ``LIMIT_TAGS`` to 256, ``LIMIT_LINES`` to 3, ``ERROR`` to zero and the received
status copy to zero. While it lasts, ``ahb_hreadyout`` is low and no AHB transfer is accepted.

The core domain keeps running with the limits it last received and its counters keep counting. Both
handshakes stop while the fabric side is in reset and restart when it ends. The fabric then sends the
reset values of the limits, and the core returns to 256 and 3 within about 10 ``fabric_clk`` cycles.

8.5 Both resets
~~~~~~~~~~~~~~~

The two resets may be asserted and released in any order and at any time relative to each other,
including within a handshake transfer. Each domain follows the sequence of section 8.2. With each
reset held for its minimum length, the other side of a handshake sees the request or acknowledge of
the side in reset fall before that side leaves reset, so a word is not taken torn. A word may be
taken a second time after a reset, which is harmless because each word is a complete copy of the
limits or the counters.

8.6 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum lengths are given in the following table. Both lengths are counted in cycles of the
domain's clock while the clock runs.

================  ====================  ===================================================
Reset             Minimum low time      What it must clear
================  ====================  ===================================================
``core_rst_n``    256 ``core_clk``      Every completion still in flight, the pipeline and
                                        the core side of both handshakes
``fabric_rst_n``  16 ``fabric_clk``     The register slave and the fabric side of both
                                        handshakes
================  ====================  ===================================================

The last request can be on the port at the 3rd edge after the fall. A host that returns it within
253 cycles does so by the 256th edge, and the domain stays in reset until the 5th edge after the
rise, so with 256 cycles every completion of the old epoch has arrived, and has been dropped, before
the ports open. The fabric length covers the 4 edges that clear the domain, about 2 fabric cycles for
the core side of a handshake to see the fabric side's request or acknowledge fall and answer, and 2
edges for the fabric synchronizer to see the answer. That is about 8 cycles, so 16 gives twice the
need.

8.7 Modes
~~~~~~~~~

The sign-off modes are given in the following table.

=========  ====================================  ============  ===================================
Mode       Clocks                                ``scan_en``   Resets
=========  ====================================  ============  ===================================
``func``   888.8 ps and 2.0 ns, asynchronous     0             Functional
``shift``  5.0 ns on both clock ports (200 MHz)  1             Both held at 1 (inactive)
=========  ====================================  ============  ===================================

The two shift clocks are unrelated to each other. Scan capture uses the functional paths with
``scan_en`` low and is covered by the ``func`` timing. In ``shift`` the fall of ``scan_en`` before the
capture edge and its rise after it are timed against both clocks (section 10.2).


9 Floorplan and clocking
------------------------

The figures of this section are those of the synthesis and floorplan at RTL freeze (commit ede7b5a).
Coordinates are given from the die's lower left corner.

9.1 Outline
~~~~~~~~~~~

The outline is a rectangle of 1.4:1 with its long side east-west. It is sized from the areas in the
following table. In both revisions, utilization is the area of standard cells (taps included, fill and
decap excluded) plus macros, over the core area. The 44% and 48% targets are judged by that rule on
the synthesized areas at the outline and on the placed database, before the tree and the repairs add
cells.

===================================  ======  ===================  =============
Item                                 Count   Size (um)            Area (um2)
===================================  ======  ===================  =============
``fakeram7_64x256``                  10      33.25 x 46.80        15,561
``fakeregfile_128x64``               1       8.36 x 33.60         281
Standard cells after synthesis       99,901                       14,034
Scan flop swap (added area)          24,304                       1,772
Well taps (estimate)                                              370
Total                                                             32,018
===================================  ======  ===================  =============

At 44% the core needs 72,768 um2. At 1.4:1, with the width rounded up to the 0.108 um grid and the
height to the 0.27 um row grid, the core is 319.248 by 228.15 um (845 rows, 72,836 um2) and its
utilization is 43.96%. A margin of 1.08 um on each side keeps the M2 tracks in step with the rows,
which gives a die of 321.408 by 230.31 um (74,023 um2). These figures are fixed in the flow settings as
DIE_AREA and CORE_AREA. The plan's estimate of 8,000 um2 of cells is replaced by these measured areas.

9.2 Macro placement
~~~~~~~~~~~~~~~~~~~

The macros sit in two rows with a logic band between them. All fakeram pins are on the macro's west
edge, so each macro keeps a channel of 16.2 um on its west side for pin escape and hold buffers. The
placement rules are given in the following table.

===================  ======================================  ==============================================
Row                  Macros, west to east                    Placement
===================  ======================================  ==============================================
Bottom               ``u_dq_lo``, ``u_rob_lo_0`` to ``_3``   Flush with the south core edge, flipped (FS)
Top                  ``u_dq_hi``, ``u_rob_hi_0`` to ``_3``   Same x as the bottom row, R0, top edge at or
                                                             below H - S - 8 um, origin on the highest row
                                                             boundary whose y is a multiple of 48 nm
Band, east end       ``u_meta``                              12 um in from the east core edge, centred in
                                                             the band
===================  ======================================  ==============================================

H is the core height and S the depth of the ceded strip (section 9.3). The bottom row is flipped so
that both rows have their read-data pins nearest the band. An origin on a multiple of 48 nm puts the
macro's M4 pins on M4 tracks. With the frozen outline the bottom row lies from 1.08 to 47.88 um and the
top row from 153.36 to 200.16 um, which leaves a band 105.5 um high. A column takes 33.25 um of macro and
16.2 um of channel, so the five columns take 247.25 um and leave about 68 um at the east end.

The low half of the completion bus (bytes 0 to 31) runs along the south side of the band and the high
half along the north side. One write bus from the write register crosses the columns, and each column
feeds a distributed 4:1 read mux that runs east, so one 512-bit write bus and one 512-bit read bus
cross each column. The completion and request registers sit at the west end of the band, with the
prefetcher and coalescer between the two displacement-queue macros. The packer, ``u_meta`` and the
stream registers sit at the east end.

9.3 Ceded strip
~~~~~~~~~~~~~~~

The north strip that the second revision cedes is reserved from the first floorplan. Its depth S is
H/12 rounded up to the 0.27 um row grid (section 12.7). No macro, no west or east pin, and no
placement blockage that the second revision needs lies in the strip or within 8 um below it. The
descriptor and AHB pins are on the north edge and move down with it in the second revision, keeping
their order and spacing. Their logic is placed freely. The second revision's floorplan is given in
section 9.8.

9.4 Pins
~~~~~~~~

Pins are spread evenly in the order given, lowest bit first, over the spans in the following table.
West and east pins take M4 and M6 in turn, so neighbours never share a layer. The band's middle is
halfway between the bottom row's top edge and the top row's lower edge.

==========  ==========  ====================================================  ===================================
Edge        Layers      Pins in order                                         Span
==========  ==========  ====================================================  ===================================
West, low   M4, M6      ``cpl_data`` bits 0 to 255, ``cpl_valid``,            2 um above the band's lower edge to
                        ``cpl_tag``, ``cpl_credit``                           the band's middle
West, high  M4, M6      ``cpl_data`` bits 256 to 511, ``req_credit``,         Band's middle to 2 um below
                        ``req_valid``, ``req_lines``, ``req_tag``,            H - S - 8 um
                        ``req_addr``
East, low   M4, M6      ``stream_data`` bits 0 to 255, ``stream_valid``,      2 um above the band's lower edge to
                        ``stream_ready``, ``stream_last``, ``stream_bytes``   the band's middle
East, high  M4, M6      ``stream_job``, ``stream_data`` bits 256 to 511       Band's middle to 2 um below the
                                                                              band's upper edge
North       M5          ``desc_valid``, ``desc_ready``, ``desc_data``         10% to 45% of the core width
North       M5          ``ahb_`` control, ``ahb_haddr``, ``ahb_hwdata``,      55% to 75% of the core width
                        ``ahb_hrdata``
South       M5          Clocks, resets, ``scan_en``, ``scan_in``,             The macro channel nearest the
                        ``scan_out``                                          middle of the edge
==========  ==========  ====================================================  ===================================

9.5 Reserved M7 tracks
~~~~~~~~~~~~~~~~~~~~~~

Every third M7 track across the whole outline stays empty for the MAC receive buses that cross the
block. These are tracks 0, 3, 6 and so on, counted from the first M7 track at the die's west edge. M7
is vertical with a pitch of 0.064 um, so the reserved tracks lie 0.192 um apart. The floorplan puts an
M7 routing obstruction as wide as a minimum wire on each, over the full height, and the abstract view
leaves the same tracks free for the parent. No M7 power strap is used, because a strap would cover a
reserved track.

9.6 Power grid
~~~~~~~~~~~~~~

The grid has followpin rails on M1 and M2, straps on M5 and M6, and the block's supply pins as an M8
and M9 mesh. The macros join the grid through the M5 straps over their M4 pins. The straps are given
in the following table.

=====  ===============  ========  =========  =====================================================
Layer  Use              Width     Pitch      Placement
=====  ===============  ========  =========  =====================================================
M1     Followpin rails                       Along every row
M2     Followpin rails                       Along every row
M5     Straps           0.12 um   5.4 um     Over the core and the macros
M6     Straps           0.288 um  5.4 um     Over the core
M8     Supply pins      1.6 um    10.8 um    Each strap centred on a pair of M6 straps
M9     Supply pins      1.6 um    10.8 um    Across the M8 straps
=====  ===============  ========  =========  =====================================================

Each M6 strap joins its M8 strap through via stacks every 1.92 um, each with 3 cuts at a 78 nm pitch
and its M7 pad on the track just east of a reserved M7 track. The M8 to M9 vias use a cut pitch of
0.114 um. Static IR drop is at most 2% per rail with 4 mW per 64x256 macro and 1 mW for the 128x64 at
full rate, 41 mW of macro power in all (an estimate, from the typical-only macro models).

Note that sign-off adds these figures to each macro's own power from the workload run, which the
macro models give as 3.2 to 3.5 mW for a 64x256 macro and 6.2 mW for the 128x64. Its analysis
therefore draws 80.2 mW of macro power, not 41 mW (run signoff-b20), and the drop of 1.61% on VDD
and 1.65% on VSS is that of the heavier load (run signoff-b22). The case of 41 mW alone has not been analysed.

9.7 Clock distribution
~~~~~~~~~~~~~~~~~~~~~~

Both clock pins are on the south edge near the middle. Each clock has a separate tree. Clock gates are
``ICGx1_ASAP7_75t_L`` cells behind ``dte_clock_gate`` with the enable ORed with the domain's reset and
the test enable on ``scan_en``. A clock gate serves each register group of 16 bits or more that has a
load enable. The clock arrival at the macros is planned against the registers that feed them, because
each fakeram input needs about 50 ps of hold at all corners (an estimate, typical-only model).

A clock gate is clocked well ahead of its registers, while the port budgets of section 10.2 count
from the mean clock arrival, so an input port that reaches a gate's enable leaves the gate short of
setup time. The completion register's gate is therefore enabled from the host's credit count and the
skid register's gate from ``stream_valid``, both registered (sections 5.3 and 6). Only the stream
register's gate keeps an input port (``stream_ready``) in its enable.

Before the tree is built, each clock gate with more than 24 registers is split into copies of at most
24 registers each, placed at the centre of their registers. The copies share the enable and test
enable, so the netlist stays equivalent. A gate in front of several hundred registers would head a deep
subtree and be clocked far ahead of its registers. The tree builder balances gates and macros by their
insertion delay, and each SRAM clock pin is then moved one buffer up the tree, so that the macro is
clocked ahead of the registers that write it while its 218 ps access time keeps the read data clear
of hold at the registers it feeds.

The clock slew limit is 60 ps at typical at every pin of the tree. Slews at SS run about 1.4 times
those at typical on the kit's LVT buffers. A ``BUFx12`` beside each clock pin takes every load of the
port net, so the port's driver sees one input on a short stub in place of the wire to the root. On
the tree of run cts-8 the core root's input reads 73 ps at typical and 78 ps at SS on the placement
estimate, against 142 ps and 198 ps without that buffer (run cts-7), and the port buffer's own input
28 ps at typical. Every clock net is globally routed on M4 to M7 under a rule of twice the width and
spacing, so that the global router keeps room for it. The kit's width tables allow no double width on
those layers (0.024 um or 0.120 um and up on M4 and M5, 0.032 um or 0.160 um and up on M6 and M7),
and a double-width wire met the vias in non-rectangular shapes that the detailed router did not clear
(runs route-8 and route-9). Ahead of the detailed router the rule is therefore narrowed to each
layer's own width with double spacing, and the leaf nets, which drive register, gate and SRAM clock
pins, lose it. The trunk nets keep it. On the routed base layout 12 core and 4 fabric tree pins
are over 60 ps at typical, the worst at the fabric reset synchronizer's clock pin (133.6 ps at
``u_fabric_reset_sync.release_meta``, run layout-checks-22).

The tree builder keeps its own sink clustering. Explicit leaf clusters of 16 sinks within 20 um, macro
clusters of 4 within 40 um and 80 um between trunk buffers took the insertion delay down by 60 ps but
left 60 core tree pins over 60 ps at typical on the placement estimate, against 10 with the builder's
own clustering, on the H-tree's last branch nets that drive 12 to 18 leaf buffers (run grt-8).

After the tree is built and setup is repaired, three edits follow in the tree stage. A gate whose
enable still misses gets buffers ahead of its clock pin. A port register more than the port skew
limit less 10 ps ahead of the mean arrival, or one that misses setup from a port, gets buffers ahead
of its clock pin, as long as the paths it launches keep 10 ps of slack. A clock net with a load pin,
register or tree cell, slower than 55 ps at SS gets a copy of its driver at the centre of its farther
loads, in two rounds. The builder alone does not reach the limit at the SRAM clock pins moved up the
tree, at its last branch nets and at the fabric reset synchronizer, 200 um from the other fabric
registers (run grt-8). The routed layout is signed off after the threshold swaps of section 9.10,
with no ECO round that moves a cell or a wire.


9.8 Second revision
~~~~~~~~~~~~~~~~~~~

The second revision, ``dte_shrink``, is the base's netlist placed and routed again on the base's
outline less the north strip of section 9.3. It runs the base's flow stages as a variant of its own,
from the base's synthesized netlist, and its floorplan reads the macro places and the signal pins from
the base's floorplan database, which holds the same ones as the base's final layout. Both revisions are signed off against the same limits, and the shrunk
revision's limits add its own die area goal. The figures marked shrink-fp-1 come from the trial of
that run, from the floorplan to a global route that ended with congestion, on the base's synthesized
netlist. The figures of runs shrink-grt-23, shrink-route-24 and signoff-s24 are of the present RTL
(commit 2feab6e), and those of runs shrink-route-21 and signoff-s21 of the RTL of commit f229867.

9.8.1 Outline
^^^^^^^^^^^^^

The die loses 72 rows (19.44 um) at the north edge, and its west, east and south edges stay where they
are. The cell and macro areas are those of section 9.1, 31,648 um2 without taps, and the taps follow the
rows at 15 a row. The outlines of both revisions are given in the following table.

=================================  ===================================  ===================================
Figure                             Base (``dte``)                       Shrunk (``dte_shrink``)
=================================  ===================================  ===================================
Die                                321.408 x 230.310 um, 74,023 um2     321.408 x 210.870 um, 67,775 um2
Core, inset 1.08 um                319.248 x 228.150 um, 845 rows       319.248 x 208.710 um, 773 rows
Core area                          72,836 um2                           66,630 um2
Well taps (estimate)               12,675, 370 um2                      11,595, 338 um2
Utilization at the outline         43.96%                               48.01%
Die area goal                      at most 74,030 um2                   at most 67,780 um2
=================================  ===================================  ===================================

9.8.2 Frozen and free
^^^^^^^^^^^^^^^^^^^^^

What the shrunk revision keeps from the base, and what shows it, is given in the following table. The
base's database is its routed final layout.

===========================  ==============================================  ==================================
Item                         Rule                                            Shown by
===========================  ==============================================  ==================================
Netlist                      Equivalent to the base's, the same ports and    Sign-off's frozen check (logic,
                             pin order; sizes, buffers and the scan order    ports and pin order) against the
                             may differ                                      base's database, equiv and rtl
Outline                      The base's die and core less 72 rows at the     The floorplan stops otherwise; the
                             north edge                                      pin comparison; the die area goal
Macros                       The base's master, place and orientation for    The pin comparison, 0 moved
                             each instance, read from the base's database
South, east and west pins    The base's shape, layer and coordinates          The pin comparison, 0 moved
North pins                   The base's x, layer, size and order, with y     The pin comparison; the frozen
                             exactly 19.44 um lower                          check's pin order
===========================  ==============================================  ==================================

Cell placement, the clock tree, the repair and hold buffers and the routing are free. The macro
places and pin shapes are never typed again, and the base's channel-mouth blockages (section 9.9) are
copied with the macros. The floorplan copies each signal pin's shape from the
base's database and moves the north ones down by the difference of the two die heights, which must
equal 72 rows, so a change of the base's pins follows into the shrunk revision at its next floorplan.

Note that the frozen check's logic item also compares each scan flop's scan input. The chains are
stitched again on the shrunk placement (section 9.8.3), so that item fails. In run shrink-fp-1 it read
23,211 changes, which are the 23,159 scan flops whose scan input comes from another flop and the 52
scan outputs, and nothing else. Keeping the base's chain order, or leaving logic out of the frozen
table and resting the netlist on equiv and the scan shift simulation, is still to be decided. On the
shrunk placement of that run the base's order needs 377,069 um of scan links, against 48,713 um for
the order that the stitch gives.

9.8.3 Rebuilt structures
^^^^^^^^^^^^^^^^^^^^^^^^

The power grid, the taps, the reserved M7 tracks and the scan chains are built on the shrunk outline by
the base's own scripts, which take the outline from the database. The grid is that of section 9.6 over
the smaller core, with the same widths, pitches and offsets from the core's lower left corner. The M7
grid starts at the same die edge with the same pitch, so the reserved tracks are tracks 0, 3, 6 and so on
at the base's x positions, over the shorter height. The scan flops are swapped after the floorplan and
stitched after global placement by the rules of section 11.1. The structures of both revisions are
compared in the following table.

=================================  =====================  ==========================================
Structure                          Base                   Shrunk (shrink-fp-1)
=================================  =====================  ==========================================
Reserved M7 tracks                 1,674                  1,674 at the same x
M6 to M8 via stacks                6,972                  6,308
M9 supply pins (VDD, VSS)          29, 30                 29, 30 at the same x, 19.44 um shorter
M8 supply pins (each net)          21                     19
Scan chains                        52, longest 481        52, longest 481
=================================  =====================  ==========================================

9.8.4 Macros and north pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top macro row ends at 200.16 um, 9.63 um (35 whole rows) below the shrunk core's top edge and
10.71 um below its die edge, where the base keeps 29.07 um of rows. The rule of section 9.3 holds with
1.63 um to spare. The descriptor pins lie from 33.0 to 144.7 um along the north edge and the AHB pins
from 176.7 to 240.5 um, over the top macro row and its channels. Their logic is kept out of the rows
above the top macro row (section 9.8.5), so it is placed in the band or at the east end, and the pin
wires cross the macros on M5 to M7, which the macros leave free.

The port registers of the north interfaces are held to the port skew limit like any other. In the tree
stage of run shrink-fp-1, with the descriptor's registers in the rows above the top macro row, 143 core
port registers were late, up to +62.1 ps. In run shrink-fp-3, with those rows blocked, 8 are later than
the tree stage's mark of 10 ps inside the limit and none is over it (worst ``u_intake.input_data[111]``
at +43.4 ps against 44.4 ps). The fabric reset synchronizer's first flop, at the south edge beside the
scan input of its chain, is 110.6 ps after the fabric mean against 100 ps. Both are estimates before
routing. On the routed layout of the present RTL (run signoff-s24) every core port register lies
within 41.8 ps of the mean at SS, and that flop is 118.2 ps after the fabric mean at SS and 105.9 ps
at TT, which is an open item (29.3 ps and 182.3 ps on the previous RTL's layout, run signoff-s21).

9.8.5 Density, channels and pin access
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The strip takes 6,206 um2 of rows, all above the top macro row. The band (105.5 um), the 16.2 um
channels and the west and east pin spans are the base's, so the pin pitch along those edges does not
change. In the base's placement (run place-7), 2,565 um2 of cells lay in the 29.07 um of rows above the
top macro row. In run shrink-fp-1, 971 um2 stayed in the 9.63 um left there, and about 1,600 um2 went
into the band and the channels. Global placement ran at a target density of 0.5093 against 0.4754 and
ended at the same overflow (0.0994 against 0.0985) with 0.8% more wire length. Its least congested
routability pass had 6.28% of the routing tiles overflowed, against 5.89% in the base. The west and east
pins and every macro pin stay where they are, so pin access at the edges and in the channels is the
base's, with about 9% more cells around it.

These figures do not settle routability. The rows above the top macro row are a third of the base's,
and the intake and the prefetcher's job registers that the base keeps there spilled into the channels
between the top macros. Each job's clock gate copy stood at the centre of registers on both sides of
the macro row and was legalized into those channels. Global route then reached no overflow only after
28 extra iterations (run shrink-fp-2), with one gcell at the mouth of the channel west of
``u_rob_hi_2`` 195 over a capacity of 24. The shrunk floorplan therefore puts soft placement blockages
over the rows above the top macro row, from the core's west edge to the row's east end, and over the
four channels between the top macros. Global placement leaves them free, while repair and hold
buffers can still be placed there. The channel west of the first column stays open for the west pins
beside it. The figures of the three trials are given in the following table.

===================================  ================  ================  ================
Figure                               shrink-fp-1       shrink-fp-2       shrink-fp-3
===================================  ================  ================  ================
Band density after global placement  not recorded      38.9%             42.6%
Global route overflow                7 after 30        0 after 28        0 after 8
                                     extra iterations  extra iterations  extra iterations
Global route wire length             1,621,610 um      1,642,453 um      1,510,043 um
===================================  ================  ================  ================

The base reached no overflow after 6 extra iterations with 1,470,657 um of wire (run grt-9). The
zone 10 um behind the east pins rose to 53.4% in run shrink-fp-3, against 47.7% in run shrink-fp-2,
and did not overflow. On the present RTL the shrunk revision's global route reached no overflow after
10 extra iterations with 1,573,464 um (run shrink-grt-23), and its detailed route ended with no
violation after seven passes (run shrink-route-24).

9.8.6 Grid feed points
^^^^^^^^^^^^^^^^^^^^^^

Sign-off feeds each supply net at its block pins on M9, the highest layer, in both revisions. The M9
straps run north to south, so the shrunk revision keeps the base's 29 VDD and 30 VSS feed straps at
the same x positions, each 19.44 um shorter. No cell is nearer its feed than in the base, and the same
netlist draws the same current from 8.5% less core area. Its sign-off reads 1.66% on VDD and 1.53%
on VSS (run signoff-s24) against the base's 1.61% and 1.65% on the same RTL (run signoff-b22), both
with the macro power of section 9.6 as sign-off adds it.

9.8.7 Pin comparison
^^^^^^^^^^^^^^^^^^^^

A comparison of the two revisions' final databases goes with the release. It lists every signal pin with
its edge, layer and coordinates in both revisions, the supply pin shapes of each net and layer, and the
macros. Supply pin shapes follow the rebuilt grid and are listed only. The comparison fails on any of
the items in the following table, and a self test plants one fault for each of the marked items and
must see it fail.

=================  =======================================================================  =========
Item               Fails when                                                               Self test
=================  =======================================================================  =========
``outline``        The shrunk die is not the base's less 72 rows at the north edge
``pins_lost``      A base pin has no shape in the shrunk revision                           yes
``pins_added``     A shrunk pin has no port in the base
``south_pins``     A south pin differs in shape, layer or coordinates                       yes
``east_pins``      An east pin differs in shape, layer or coordinates
``west_pins``      A west pin differs in shape, layer or coordinates
``pin_edges``      A base pin lies on no die edge
``north_offset``   A north pin differs in x, layer or size, or in y by other than 19.44 um  yes
``north_order``    The north pins, taken west to east, differ in order or number
``north_spacing``  A gap between neighbouring north pins differs
``macros``         A macro differs in master, place or orientation, or is added or lost     yes
=================  =======================================================================  =========

The comparison of the two revisions' layouts of the present RTL passes every item (run pins-24).


9.9 Routing
~~~~~~~~~~~

Signals are routed on M2 to M7. The global router takes the followpin rails, the straps, the macros
and the reserved M7 tracks out of each layer as obstructions, but it does not see pin access. Every
cell pin is on M1 and is reached by a via to M2 and a short M2 segment, and M3 carries the vias up
from those segments. The following table gives the figures from which the layer adjustments are set,
read on the global route of run grt-7 (core logic off the macros).

===========================================  ==============================================
Figure                                       Value
===========================================  ==============================================
M2 tracks across a gcell (0.57 um, 0.039 um  14.6, about 11.4 after the rails
pitch)
Cell pins per um2, all logic                 7.7, about 2.5 a gcell
Cell pins per um2, densest tenth of logic    13.6, about 4.4 a gcell
M2 guides per gcell, densest tenth           0.65 of the tracks
===========================================  ==============================================

With four or five pin segments in a gcell, each holding a track and its end-of-line keep-out, about
half of the M2 tracks are left for wires that pass through. M2 therefore keeps 45% of its capacity
(adjustment 0.55) and M3 60% (0.40). M4 keeps 85%, since the macro pins and the west and east pins use
it, and M5 to M7 keep 90% to 95%, so that long nets leave the pin layers.

The read data and completion wires of each macro channel fan out into the band at the channel's
mouth, where the guides of run grt-7 fill 0.47 to 0.51 of the M2 to M4 tracks, against 0.22 to 0.38 in
the rest of the logic. A soft placement blockage 8 um deep spans each channel's mouth at both macro
rows, so global placement leaves it free, while repair and hold buffers can still be placed there.

With these settings the base's detailed route was clean after seven passes in 2 h 51 min at 12
threads and a peak of 45.8 GB, with 36,635 violations after the first pass (run route-11).


9.10 Threshold swaps
~~~~~~~~~~~~~~~~~~~~

The routed layout's last setup, hold and slew misses are closed by threshold swaps alone. Each LVT
cell of the library has an SLVT twin of the same outline, pins and routing obstructions, whose
abstract differs only in the threshold implant layers, so a swap moves no cell and no wire. The
swap stage (part of ``make final``) reads the routed database with its extracted parasitics at SS, TT
and FF, in the constraints of ``func`` and then of ``shift``, and swaps in four steps:

1. Setup: each endpoint with less than 3 ps of setup slack at any corner has the LVT cells of its
   worst data path swapped, the launch register included and hold buffers left out, one at a time
   and the slowest first, until it has 3 ps.
2. Hold: each endpoint with less than 1.5 ps of hold slack has its capture register swapped, then
   the cells of its capture clock from the register upwards, so that the capture edge comes earlier.
3. Clock slew: each register clock pin slower than 58 ps at the worst corner has the driver of its
   net swapped where every load of that net is a clock pin. The swap is kept only if the pin then
   has 58 ps at most, 2 ps inside the limit of 60 ps at TT.
4. Data slew: each pin over the libraries' maximum transition of 320 ps has its driver swapped,
   kept only if the pin then has 300 ps at most.

A swap is kept only if it improves its own endpoint or pin and makes no endpoint newly miss setup
or hold and no clock pin newly slower than 58 ps at any corner. Otherwise it is undone. The SLVT
share of section 10.1 is checked after the stage by ``make layout-checks``. The stage reports each
swap with the slack before and after it, and the final report and GDS are then made again from the
swapped database.

On the base's routed layout of the present RTL the stage kept 5 swaps in ``func`` and none in
``shift`` (run route-26): two buffers on the paths of the two setup misses, which take the worst setup slack at SS from -5.4
ps to +2.4 ps, and
the capture clock's two tree buffers and clock gate of the one hold miss, from -1.4 ps to +2.6 ps at
FF. The layout's sign-off then passes setup and hold at every corner (run signoff-b26), with SLVT at
3.6% of the cells (run layout-checks-26). Ten register clock pins stay over 58 ps at SS, among them
the fabric reset synchronizer's three registers, whose long clock nets no driver swap brings within
the limit. On the shrunk revision's layout the stage's script read +2.4 ps of setup from -27.2 ps
with 9 swaps in a trial outside the make build (run vt-25), which has not been signed off.


10 Timing
---------

10.1 Corners and margins
~~~~~~~~~~~~~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Setup uncertainty is 27 ps
on ``core_clk`` and 60 ps on ``fabric_clk`` in ``func``, and 60 ps on both in ``shift``. Hold
uncertainty is 8 ps. The macros have a typical view only, so a derate of 10% applies to them in place
of 5%. Long paths are cut in the RTL until placed slack at SS, with scan flops, clock gates, OCV and
uncertainty in, is within 5% of the period (44 ps on ``core_clk``). SLVT cells stay at or below 35%
of all cells, and LVT is the main flavour.

10.2 Port budgets
~~~~~~~~~~~~~~~~~

Every port is registered next to its pin. The external delays apply to all signals of an interface in
both directions, against the mean clock arrival. The time left inside the block is given in the
following table for ``func``.

===========================  ==============  ========  ===============  ============  ================
Interface                    Clock           Period    External delay   Uncertainty   Inside the block
===========================  ==============  ========  ===============  ============  ================
``cpl_``                     ``core_clk``    888.8 ps  445 ps           27 ps         416.8 ps
``req_``                     ``core_clk``    888.8 ps  400 ps           27 ps         461.8 ps
``stream_``                  ``core_clk``    888.8 ps  355 ps           27 ps         506.8 ps
``desc_``                    ``core_clk``    888.8 ps  355 ps           27 ps         506.8 ps
``ahb_``                     ``fabric_clk``  2.0 ns    1.0 ns           60 ps         940 ps
``scan_``, chains 0 to 49    ``core_clk``    888.8 ps  355 ps           27 ps         506.8 ps
``scan_``, chains 50, 51     ``fabric_clk``  2.0 ns    355 ps           60 ps         1,585 ps
===========================  ==============  ========  ===============  ============  ================

The scan ports carry no traffic in ``func`` but stay timed against the clock of their own chain. In
``shift`` each port has 2.0 ns outside the block against the 5.0 ns clock, which leaves 2.94 ns.
``scan_en`` is held at 0 in ``func`` and has the same 2.0 ns in ``shift``, against each of the two
clocks, because it reaches the scan flops and clock gates of both domains.

10.3 Paths to watch and exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths to watch are the SRAM read (218 ps clock to output on the typical view, about 240 ps with the
10% derate, an estimate), the write bus and the read bus across the core, the rotator select fanout,
the fill-level loop, the 48-bit span arithmetic in the coalescer and the ring's head-to-tail path.

The timing exceptions are given in the following table, each with its reason.

=============================  ====================  ==================================================
Path                           Exception             Reason
=============================  ====================  ==================================================
Crossings in ``func``          Maximum delay of one  Every crossing ends in a two-flop synchronizer or
                               ``core_clk`` period,  in a handshake register loaded after its request
                               hold cut              was synchronized, so the word only needs to settle
Crossings in ``shift``         Maximum delay of      The two shift clocks are unrelated
                               5.0 ns, hold cut
Reset inputs in ``func``       Maximum delay of one  The inputs reach only the asynchronous flops of
                               period of their own   their synchronizer, which resolves the removal
                               clock, hold cut
Reset inputs in ``shift``      Held at 1 by case     The tester holds both resets inactive for the
                               analysis              whole scan test
``scan_en`` in ``func``        Held at 0 by case     Scan shift is off in the mode
                               analysis
=============================  ====================  ==================================================


11 Test and scan
----------------

11.1 Scan
~~~~~~~~~

Full scan covers every flop but the four asynchronous-reset flops of the two reset synchronizers,
which are not swapped. After the floorplan each ``DFFHQNxN`` is replaced by the ``SDFHxN`` of the same
drive. After global placement the flops are stitched by location into 52 chains of at most 500
flops, each chain in one clock domain, so no lockup latch is needed. The core domain takes chains 0
to 49 and the fabric domain chains 50 and 51, on the matching ``scan_in`` and ``scan_out`` bits, with
the flops of each domain spread evenly over its chains. The stitch follows stripes 5 um wide, and a
synchronizer's first stage is always followed by its second. Every scan port has one ``BUFx2`` inside
the block, and ``scan_en`` a ``BUFx12``. A scan shift simulation flushes a pattern through each chain.

The scan enable reaches every scan flop and clock gate, about 24,450 pins, and its tree is built with
the chains. Its loads are clustered by halving the longer side of their bounding box until each
cluster has at most 24 pins within a half perimeter of 50 um, and a ``BUFx4`` at the centre of each
cluster drives it. The kit's slew limit is 0.32 ns, and the tree is sized for 0.28 ns at SS. At SS a
``BUFx4`` gives about 8 ps plus 2.9 ps a femtofarad, almost independent of its input slew. A cluster of
24 pins with a half perimeter of 50 um has a Steiner length of about 85 um, so its load is 24 x 1.05 fF
of SE pins and at most 100 um x 0.17 fF of wire, 43 fF, which gives 131 ps. The resistance of 50 um of
M2 or M3 to the farthest pin adds up to about 70 ps, so a leaf reaches about 0.2 ns at SS. Above the
leaves every 12 buffer inputs share a ``BUFx12`` up to one root. The nets above the leaves span the die
and are left to the flow's repair. The flow's constraints free ``scan_en`` so that repair sees its
slews, and give it no input delay, so the flow neither times nor repairs a path from it. Sign-off
holds it at 0 in ``func`` and times its paths in ``shift`` (section 10.2).

11.2 Testbench
~~~~~~~~~~~~~~

The top-level testbench is self-checking against a SystemVerilog reference model of the packing written
from this specification. It reaches the block through its ports only and asserts the host's minimum
round trip on every completion that it sends. While ``cpl_valid`` is low the host drives random values
on ``cpl_tag`` and ``cpl_data``. The runs are given in the following table, with the scenarios of the
Cosenza-DTE Protocol Models document that each one carries.

==================  ===================================================================================
Run                 Content
==================  ===================================================================================
``workload``        Line-aligned, non-adjacent 64-byte blocks, random host latency up to 253 cycles,
                    stream always ready. Prints ``stream_beats`` and ``stream_cycles`` over a steady
                    window. The goal is a ratio of at least 0.8888.
``adjacent``        Runs of 2 to 40 adjacent aligned 64-byte blocks at the same latency, rate printed.
                    Then, for each position of the first line modulo 4 in its page, with line 0 of
                    each request returned first and last, one job of 44,000 adjacent lines: the host
                    keeps 31 request credits and returns each line in the latest free cycle up to 253
                    cycles after its request (230 while the ring fills), and the run fails under 32,000
                    beats in 36,000 cycles from cycle 3,000. The same for jobs of 16 adjacent blocks,
                    and for the long job at ``LIMIT_LINES`` 1 with the host at 253 and at 252 cycles,
                    at ``LIMIT_LINES`` 2, and at ``LIMIT_LINES`` 3 with the host at 252 cycles and at
                    253 only where every earlier cycle of the window is taken
``mixed``           Block sizes of 1 to 600 bytes at any offset, latency up to 253 cycles
``min_rtt``         Head latency of a single line, host at the minimum round trip with tags reused at
                    full rate (M7), single-line reads that split metadata words (M6), strays one and
                    two cycles before their request (M3)
``bank_aim``        Completions aimed at the bank that the head reads, so that head reads cancel bank
                    writes and lines wait in the write pool (M5). In every other burst the host
                    predicts the head's passes and keeps a list line back, so that two pool lines are
                    up for one write choice, both clear of the candidate's bank or both waiting in it
                    behind the list slot. The run fails if either case is never reached
``jobs16``          Jobs of 16 blocks of 64 bytes back to back, rate printed, then the same jobs at the
                    longest round trip of the ``adjacent`` run, which fail under 32,000 beats in 36,000
                    cycles
``small``           Blocks of 1 to 32 bytes, several a line, rate printed
``errors``          Strays, duplicates far behind the head and at it (M4), empty jobs and blocks, a job
                    ending in an empty block, repeated and overlapping blocks, misaligned list base,
                    jobs of two pairs that start in the last pair of a line (while the next line is
                    not yet read, the first pair leaves alone and the last pair alone ends the job),
                    4 KB page crossings, address wrap, limits cut while reads wait, and a stray for
                    each of the 256 tags once every tag has last held a completed line. Then, on
                    consecutive tags holding a data line, a list line and a data line, the first line
                    is held back until the head waits at it and is sent with a duplicate of the third,
                    carrying other data, one cycle later, so that the list slot and the slot after it
                    pass together while the duplicate is in the completion register (12 times)
``backpressure``    Random ``stream_ready``, large merged blocks, limits written while jobs run. Then
                    request credits granted one at a time, each after 24 quiet cycles, and every data
                    request must carry its whole read (jobs of 8 adjacent blocks of 1 to 4 lines, then
                    jobs queued one at a time that open with a one-line block and then alternately
                    start a line and add a range to it)
``ahb``             Every register, reset values, write-one-to-clear, error responses, reads while the
                    core domain is in reset, ``JOB_COUNT`` read at 65,535 and 65,537 jobs, one short of
                    its carry and just past it (empty jobs, which also carry ``BEAT_COUNT``)
``core_reset``      Core reset alone in mid-traffic at its minimum length, an access in the first cycle
                    after it, request credits granted from the first ``cpl_credit`` pulse (M1),
                    exactly 5 completion credits (M2)
``fabric_reset``    Fabric reset alone in mid-traffic at its minimum length, both resets together,
                    resets started in each cycle of a handshake transfer
==================  ===================================================================================

No run reaches a line retained in the completion register (section 5.4), and no host within the
credit rule can. A line is retained only when all 5 credits are inside the block as lines, and then
no line can have left in either of the two cycles before. With three or more lines inside, each of
those cycles needs a head read that cancels the write, with every waiting line in the bank that is
read. Head reads in consecutive cycles are in different banks, so in the second cycle a line left
from the first is written.

The read enable of the metadata register file (``meta_ren``) cannot be checked at the ports. A
read-ahead buffer entry loads ``meta_rdata`` only in the cycle after a read that the reorder buffer
requested, and from that read's address, so an enable held high adds reads whose data is never
loaded. It changes the macro's power and no output. Sign-off holds every bench of the block to its
ports, so ``meta_ren`` stuck at 1 stays a survivor of the mutants check. A bench probe bound to the
register file's module catches it in every run, since each read fetches at least one ring position
that is not yet held (section 5.6) and no read may follow once the head has passed every position,
but sign-off's design group refuses the probe as a bench that reaches inside the design (runs
stuck-ren and mut-1).

11.3 Other checks
~~~~~~~~~~~~~~~~~

A short four-state simulation in Icarus checks that no control output is unknown after both resets.
The request and completion protocol and the tag-ring pipeline are model-checked in Murphi, as described
in the Cosenza-DTE Protocol Models document. The pipeline model keeps one write for each bank that the
head does not read, and it does not cover the single write bus of section 5.4.


12 Sizes and margins
--------------------

12.1 Tag ring
~~~~~~~~~~~~~

A tag is taken in cycle A and its request is on the port in cycle R = A+1. With the host round trip of
225 ns (253 cycles) the completion is at the port in cycle R+253, is in the completion register in the
next cycle and is passed by the head on the register match in that cycle. The tag is held for 253
cycles plus 3 (allocation, request and completion register), 256 in all, and can be taken again in
cycle A+256. A ring of 256 tags therefore turns one tag a cycle with no spare cycle. The head's done
flag is registered and shows a take one cycle late, which is why the head passes on the register
match. For the same reason the head read has priority over the write bus at its bank, because a
deferred pass costs rate that is never made up. ``LIMIT_TAGS`` below 256 lowers the rate at this round
trip to ``LIMIT_TAGS``/256 lines a cycle.

The lines of one request share one deadline, and the head passes one of them a cycle, so when the
first line of an n-line request comes back last the others are held up to n-1 cycles beyond 256. A
tag that stays free while a line is assembled lengthens the loop in the same way, so the request
arbiter sends the lines assembled so far in every cycle with a free tag (section 4.3). Once the ring
is full, tags come free about one a cycle and nearly every request has one line. Adjacent blocks run
at 8 in 9, 32,000 beats in 36,000 cycles, at every page alignment and line order with ``LIMIT_LINES``
3, and with ``LIMIT_LINES`` 1 and 2 (run bench-7).

12.2 Minimum host round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release rule alone protects a reused tag, so the reorder buffer needs no minimum round trip. A
line passed in cycle P is read from its bank in P+1, and its metadata half was in the read-ahead
buffer before P. The tag is released at the end of P and allocated again in P+1 at the earliest. The
new record's metadata is written at the end of P+2 at the earliest. At a round trip of R cycles the
new line is at the port in P+2+R and is written into the bank in P+4+R, 3+R cycles after the old
line's read. The Cosenza-DTE Protocol Models document checks the rule at R = 1. The host's minimum
of 16 cycles stays in its contract, and the bench asserts it.

12.3 Completion credits and the write bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion credit turns in 3 cycles. The completion is at the port in cycle C and leaves the
completion register in C+1 when it is dropped, sent to the displacement queue, loaded into the write
register or forwarded. Its credit is on ``cpl_credit`` in C+2, and the host can use it in C+3. One
completion a cycle therefore needs 3 credits in the loop, plus one for each line waiting in the pool.
The block grants 5, one for the completion register and one for each of the 4 pool lines, so the
host can never have more completions inside than the block can hold and the pool cannot overflow.
Full rate holds while the pool holds at most 2 lines. Each cycle added to the credit return takes one
of these spare credits.

The write bus takes one line a cycle, which matches the port, and lines that the head forwards never
use it. The lines waiting in the pool therefore grow only in a cycle in which a data line arrives and
the write is cancelled for the head read. The head then moves to the next slot, which lies in another
bank, so the waiting lines are written in later cycles under priority 1 of section 5.4. Completions
aimed at the head's bank back to back leave lines waiting in the pool, and the credits slow the host
without loss. The pool never fills while a line still has to leave the completion register, so no
line is retained (section 11.2).

12.4 Read path
~~~~~~~~~~~~~~

A read-path credit is taken by a pass in cycle P. The line is in the packer's FIFO at the end of P+3
and is popped at the earliest in P+4. The pop is registered before it returns the credit, which can
be used again in P+6. At one line a cycle 6 credits are in the loop, so 8 credits sustain the rate and
leave 2 for a packer that stops for a cycle, such as at a job-end line that needs two beats or a
two-range line with one merge source. With 4 entries held about 5 cycles the path would carry only
0.8 lines a cycle.

12.5 Job FIFOs and the shortest full-rate job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job's ID stays in the packer's job FIFO from the coalescer's take of the job to its last beat, one
tag loop plus the read path, about 270 cycles. A job of n blocks of 64 bytes whose list starts on a
line boundary uses the completion port for 9n/8 cycles, so about 240/n jobs are in flight. A job of 16
blocks (18 port cycles) leaves about 15 jobs in flight, half the FIFO of 32. At 8 blocks about 30 are
in flight, which leaves no room for the spread of host latency, so full rate back to back is specified
from 16 blocks. The prefetcher's job record FIFO holds 32 records in 31 entries and a head register,
and the prefetcher takes a new job only after every list request of the previous one has gone. The
displacement queue runs at most 64 list lines ahead and a 16-block job has 2 list lines, so the
prefetcher's job FIFO and the queue fill together. A list that does not start on a line boundary
costs one more list line for the job.

12.6 Displacement queue
~~~~~~~~~~~~~~~~~~~~~~~

At full rate the coalescer uses one list line every 9 cycles, and a list line must be requested a tag
loop before it is used, so about 256/9 = 29 list lines are in flight. The queue holds 64 lines (512
pairs in two 64x256 macros), more than twice that. The coalescer holds two lines (16 pairs) and issues
at most one queue read every second cycle. A list line written in C+2 takes the macros ahead of the
coalescer's read, which then waits a cycle. That costs the coalescer one cycle in nine at most, while
a line of 8 pairs lasts it 4 cycles at 2 pairs a cycle.

12.7 Strip depth
~~~~~~~~~~~~~~~~

Moving utilization from 44% to 48% on the same cells and macros needs a core height of 44/48 = 11/12 of
the base, so the strip is at least H/12 deep, rounded up to the 0.27 um row grid, S = 0.27 ceil(H /
3.24). The first revision's floorplan keeps its top macro row and its west and east pins below
H - S - 8 um for that S.

With the frozen outline (section 9.1), H is 228.15 um (845 rows), H/12 is 19.01 um and the rule gives 71
rows. The base is 43.96%, and taps fall with the rows, so 71 rows give the second revision 47.94%. The
strip is therefore 72 rows, 19.44 um, which leaves a core of 773 rows (208.71 um) at 48.01%. The top
macro row ends at 200.16 um, 1.63 um below H - S - 8 um for 72 rows, and the west and east pins end
2 um below it, at 199.79 um, 10.0 um below the strip.

12.8 Request credits
~~~~~~~~~~~~~~~~~~~~

A request credit is used in allocation cycle A and the request is on the port in A+1. A credit that
the host returns in A+2 is registered at the pin, counted at the end of A+3 and can be used in A+4.
At one request a cycle the host must therefore keep at least 4 credits in the loop, plus its return
delay. The counter holds up to 31 credits.


13 Figures fixed at RTL freeze
------------------------------

The figures in the following table were set from the synthesis and floorplan at RTL freeze (commit
ede7b5a). The outline is fixed in the flow settings from then on.

==========================================  =========  ========================================
Figure                                      Section    Set from
==========================================  =========  ========================================
Cell count and flip-flops                   1.1        Synthesis at RTL freeze
Outline (core width and height)             9.1        Measured cell area at 44%
Macro rows and band height                  9.2        Frozen outline
Pin spans                                   9.4        Frozen outline and band
Chain lengths                               11.1       Scan stitch of the frozen netlist
Strip depth S                               12.7       Frozen core height
==========================================  =========  ========================================

The power grid of section 9.6 is judged by the static IR drop on the final layout and is not frozen
with the outline.


14 Changes after RTL freeze
---------------------------

From RTL freeze (commit ede7b5a) an RTL change needs a reason from a report, a review or a failing
test. The changes made since are listed in the following table. None of them changes what is seen
at the ports.

=======  ===================================================  ===================================================
Commit   Change                                               Reason
=======  ===================================================  ===================================================
c4e6586  The completion register and the stream skid          Clock-gate enables from ``cpl_valid`` and
         register load from registered state (sections 5.3    ``stream_ready`` missed the port budget once the
         and 6)                                               gates were clocked ahead of their registers (run
                                                              cts-3, and 19 setup misses to -48.9 ps in run
                                                              signoff-w1)
eb83071  A free write-pool entry loads whatever the           The tag lookup's path into the pool-gate enables
         completion register holds, and only its valid flag   missed setup by 36.6 ps (run signoff-w4) or put the
         waits for the lookup (section 5.4)                   pool registers outside the port skew limit (run
                                                              signoff-w2)
a67d4f7  The fill level has one copy for each rotator slice   The worst setup path of run signoff-w6 (-6.1 ps at
         (section 6)                                          SS) ran from ``u_packer.fill[0]`` to
                                                              ``u_packer.rotate_data[464]`` through one BUFx10
                                                              with 95 loads
=======  ===================================================  ===================================================
