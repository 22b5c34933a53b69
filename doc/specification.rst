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
their slots. The head of the ring passes the lines in allocation order to the byte packer, which
appends the kept byte ranges to a merge accumulator and sends full beats.

The units are listed in the following table. Each is one module, or a small group of modules, with
one module per file.

================  ======================================  =================================================
Unit              Module                                  Function
================  ======================================  =================================================
Job intake        ``dte_intake``                          Descriptor skid buffer and 4-entry descriptor queue
List prefetcher   ``dte_prefetch``                        List reads, displacement queue slots, job record FIFO of 32
Read coalescer    ``dte_coalesce``                        Merge rules of section 4, line records, job IDs to the packer
Request arbiter   ``dte_request``                         Read assembly, tag allocation, request credits, metadata writes
Tag ring          ``dte_tag_ring``                        Per-tag state, allocation at the tail, release at the head
Reorder buffer    ``dte_rob``                             Completion register, write pool, banks, head reader, read path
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
pairs that the coalescer takes in a cycle. It is 2. A line record names at most two ranges, so a
third rotator would never receive a range, and trial synthesis compares 1 and 2 only. Each step
moves roughly 6,000 cells (an estimate).

1.2 Performance
~~~~~~~~~~~~~~~

The performance targets are given in the following table.

=============================================  ==================================================
Figure                                         Target
=============================================  ==================================================
Stream rate, blocks of 64 bytes and up         8 beats in 9 cycles (64 GB/s) with a host round trip of up
                                               to 225 ns (253 ``core_clk`` cycles)
Small blocks                                   up to ``MERGE_SOURCES`` blocks a cycle
Head line completion to its first beat         at most 8 cycles
Shortest job at full rate, back to back        16 blocks of 64 bytes, list starting on a line boundary
=============================================  ==================================================

The completion port carries one line a cycle. With blocks of 64 bytes, 8 data lines and 1 list line
arrive every 9 cycles, so the port is full at the stream rate and the ring must turn one tag a
cycle. Small blocks are limited by the same port. When every line record carries two blocks, 8
blocks take 4 data lines and 1 list line, so the sustained rate is 1.6 blocks a cycle.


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

A descriptor whose list base has any of bits 2:0 set runs with those bits cleared and is counted as
misaligned.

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

range0 holds the earlier block in list order, and the packer appends range0 before range1. An empty
record (section 4.4) has only the job-end bit set.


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
the open read.

4.2 Ranges within a line
~~~~~~~~~~~~~~~~~~~~~~~~

A block that starts in the open line adds a range to that line's record when the record holds fewer
than two ranges and the bytes kept from the line, counted over both ranges, stay at most 64.
Otherwise the open line is closed and the block starts a new read with a new record of the same line
address. That line is then read again under a new tag. This applies to repeated and overlapping
blocks, which are delivered as often as the list names them.

4.3 Reads
~~~~~~~~~

A read covers 1 to 4 consecutive lines and takes that many consecutive tags. A block, or the next line
of a block, continues the open read when it starts in the line after the open read's last line, the
read then has at most ``LIMIT_LINES`` + 1 lines, and the new line lies in the same 4 KB page (equal
address bits 63:12). Any other block starts a new read. A job's first block always starts a new read,
so no read or record holds lines of two jobs.

When fewer tags are free than the assembled read has lines, the read is issued for the free tags and
the remaining lines go into the next read. List reads are one line each and take tags from the same
ring. A list read is issued before a data read when both are ready.

4.4 Job boundaries
~~~~~~~~~~~~~~~~~~

The job's last record carries the job-end bit. Because a job can end in empty blocks, the open line
is held until the next block with bytes, or the end of the job, is known. A job with no byte gets one
empty record. The empty record issues no read. Its tag is allocated as done and is passed by the head
without a bank read, and the packer then sends the zero-byte last beat.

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

Read A asks for 3 lines from 0x1000 and read B for 1 line from 0x1080. The job's string is 192 bytes,
so it gives 3 beats, and the last beat has 64 bytes.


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
done             1      The line is in its slot, in the write pool or in the displacement queue
list             1      The tag belongs to a list read
empty            1      The tag belongs to an empty record
dq_slot          6      Displacement-queue slot of a list read
===============  =====  ===================================================================

5.2 Allocation
~~~~~~~~~~~~~~

In allocation cycle A the request arbiter decides from the registered free-tag count and the
registered request-credit count, takes n tags at the tail and loads the request register, so
``req_valid`` is high in cycle A+1. An allocation is made only while the allocated tags stay at or
below ``LIMIT_TAGS``. The free-tag count is a register updated at the end of each cycle, so a tag
released at the end of cycle X can be allocated in cycle X+1. After a core reset the tail and the head
are at tag 0.

5.3 Completion handling
~~~~~~~~~~~~~~~~~~~~~~~

A completion at the port in cycle C is captured at the end of C in the completion register. In cycle
C+1 the ring is looked up with its tag, and the outcome is given in the following table.

========================================  ==============================================================
Lookup result                             Action in cycle C+1
========================================  ==============================================================
Tag not outstanding                       Dropped and counted as stray, credit returned
List tag                                  Written into the displacement queue at ``dq_slot``, tag done,
                                          credit returned
Data tag passed by the head this cycle    Forwarded from the completion register and not written, tag
                                          released, credit returned
Data tag, its bank not read by the head   Written into its bank, tag done, credit returned
Data tag, its bank read by the head       Put into the write pool, tag done
========================================  ==============================================================

A tag is outstanding from its allocation until its first completion is looked up. Empty tags and
free tags are not outstanding.

5.4 Write pool and completion credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write pool holds 4 entries (tag and data) shared by all banks. In a cycle, each bank that the
head does not read takes at most one write, pool entries first and oldest first, then the completion
register. A pool entry whose tag the head passes is forwarded from the pool and freed. When the
completion register can go nowhere it holds its completion for a cycle. This happens only when all
five credits are inside the block, so no completion can arrive behind it. The credit count is
derived in section 12.3.

5.5 Head and release
~~~~~~~~~~~~~~~~~~~~

In a cycle the head passes one data slot, one empty slot, one list slot, or a list slot together with
the data or empty slot after it. A list slot passes when it is done or its completion is in the
completion register. A data slot passes when it is done or its completion is in the completion
register, a read-path credit is free and its metadata half is in the read-ahead buffer. An empty slot
passes when a read-path credit is free. A passed data slot is read from its bank, with priority over
completion writes at that bank, or forwarded from the completion register or the pool. Its tag is
released at the end of the cycle and is free from the next.

Only the control path (tag, done flag and head compare) lies on the tag loop of section 12.1. No
pipeline stage may be added to it.

5.6 Metadata read-ahead
~~~~~~~~~~~~~~~~~~~~~~~

The request arbiter writes each record's metadata half into ``u_meta`` through an 8-entry queue that
writes one or two halves a cycle. It exports ``meta_wptr``, the 9-bit ring position before which every
data tag has its metadata written. The reorder buffer reads ``u_meta`` ahead of the head, one word
(two tags) a read, and not for a tag at or past ``meta_wptr``. A word read in the cycle in which its
other half is written returns the old half, which is not used. The metadata leaves with the line, so a
released tag's new metadata can overwrite the old one at once.

5.7 Read path
~~~~~~~~~~~~~

For a pass in cycle P, the bank read or the forward register is in cycle P+1 and the read bus writes
the packer's line FIFO at the end of P+2. The FIFO holds 8 lines. The reorder buffer holds 8 read-path
credits. A pass takes one and the packer returns one for each line that it pops, so a pass always has
room and nothing is dropped when the stream stops.

The head line's path to the stream port is given in the following table, in cycles after the cycle C
in which its completion is at the port. The stream register is loaded at the end of cycle C+6, so the
first beat is on the port in cycle C+7, one cycle inside the limit of 8.

=====  ===============================================================
Cycle  Stage
=====  ===============================================================
C      Completion at the west pins, captured in the completion register
C+1    Ring lookup, head pass, write bus to the bank or forward select
C+2    Bank read or forward register
C+3    Read bus across the core to the packer's line FIFO
C+4    Rotators
C+5    Merge accumulator and its fill-level loop
C+6    Stream output register
=====  ===============================================================


6 Byte packer
-------------

Each cycle the packer appends up to ``MERGE_SOURCES`` ranges of the line at the FIFO head, range0
first. With one source, a line with two ranges takes two cycles. Each range goes through a separate
``dte_rotator``, a 64-byte byte rotator with a 6-bit amount, so that its first byte lands at the
current fill level modulo 64. Byte masks split the rotated bytes between the current beat and the
carry. The fill level is updated as (fill + len0 + len1) modulo 64, a one-cycle loop that the
architecture fixes.

A beat is sent when 64 bytes are collected, or at a job end with the remaining bytes. When a job-end
line needs two beats (fill plus its bytes above 64), the packer holds its input for one cycle to send
the second. The job FIFO of 32 job IDs is pushed by the coalescer when it starts a job (or makes an
empty record) and popped at each last beat, and its head drives ``stream_job``. The output is a stream
register with a skid buffer. ``stream_ready`` is registered before use, and no beat is lost.


7 Registers and crossings
-------------------------

The AHB-Lite slave and its registers run on ``fabric_clk``. The five event counters live in the core
domain and reach the fabric registers through the status handshake, a four-phase request and
acknowledge transfer of one 160-bit word. The limits ``LIMIT_TAGS`` and ``LIMIT_LINES`` are fabric
registers and reach the core through the config handshake. Each handshake runs continuously and starts
a new transfer as soon as the last one completes. Its source data register has no reset, and its
request and acknowledge flops are reset by the domain they belong to. The register map and the update delays
are given in the Cosenza-DTE Interface Specification, section 8.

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
them.

8.2 Reset sequence
~~~~~~~~~~~~~~~~~~

Each domain has a reset input, active low and asserted asynchronously. ``dte_reset_sync``
feeds it through two asynchronous-assert flops, which are the only flops with an asynchronous reset
and stay out of the scan chains, and then through three plain flops p1, p2 and p3. The port-closing
signal is p2 or p3. The domain's synchronous reset is p3, which also forces the domain's clock gates
open. Port output registers are cleared by the closing signal and all other registers by the
reset. The events are given in the following table, in rising edges of the domain's clock.

=======================================  =================================================================
Edge                                     Event
=======================================  =================================================================
Reset input falls                        Synchronizer output asserted at once
1st edge after the fall                  p1 set
2nd edge                                 p2 set, closing signal asserted
3rd edge                                 Port outputs cleared (ports closed), p3 set, reset asserted
4th edge                                 Other registers with a reset cleared
Reset input rises                        Synchronizer starts to release
2nd edge after the rise                  Synchronizer output released
3rd, 4th, 5th edges                      p1, p2, p3 cleared, closing signal and reset released at the 5th
6th edge                                 Ready and credit outputs may assert again
7th edge                                 First transfer can complete
=======================================  =================================================================

When the rise falls inside the synchronizer's resolution window, the release takes one more edge. A
transfer that completes at the 3rd edge after the fall is taken by logic that is not yet in reset,
so the neighbour sees a whole transfer, and the reset discards it one edge later. The edge counts are
confirmed against the RTL at RTL freeze.

8.3 Core reset alone
~~~~~~~~~~~~~~~~~~~~

A core reset abandons all jobs, outstanding reads and lines held in the block. It clears
the ring, the request credit count, the completion credit state and the five counters, and returns
the core copies of the limits to 256 and 3. Completions that arrive while the domain is in reset are
dropped without a count. After the reset the block grants five completion credits again and waits
for request credits from the host. The core copies of the limits follow the fabric registers again
through the config handshake.

The fabric domain keeps running. AHB accesses complete as usual. The counter registers show the last
status word received before the reset until a word from the new epoch arrives. Limit writes are held
in the fabric registers and reach the core after it leaves reset.

8.4 Fabric reset alone
~~~~~~~~~~~~~~~~~~~~~~

A fabric reset returns ``LIMIT_TAGS`` to 256, ``LIMIT_LINES`` to 3, ``ERROR`` to zero and the received
status copy to zero. While it lasts, ``ahb_hreadyout`` is low and no AHB transfer is accepted.

The core domain keeps running with the limits it last received and its counters keep counting. Both
handshakes stop while the fabric side is in reset and restart when it ends. The fabric then sends the
reset values of the limits, so the core returns to 256 and 3 within the config delay, and the counter
registers catch up with the core within the status delay.

8.5 Both resets
~~~~~~~~~~~~~~~

The two resets may be asserted and released in any order and at any time relative to each other,
including within a handshake transfer. Each domain follows the sequence of section 8.2. With each reset held for
its minimum length, the other side of a handshake sees the request or acknowledge of the side in reset
fall before that side leaves reset, so a word is not taken torn. A word may be taken a second time
after a reset, which is harmless because each word is a complete copy of the limits or the counters.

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

The last request can be on the port in the cycle before the 3rd edge. The host returns it within 253
cycles, so with 256 cycles of reset every completion of the old epoch has arrived, and has been
dropped, before the ports open. The fabric length covers the 4 edges that clear the domain, about 2
fabric cycles for the core side of a handshake to see the fabric side's request or acknowledge fall
and answer, and 2 edges for the fabric synchronizer to see the answer. That is about 8 cycles, so 16
gives twice the need.

8.7 Modes
~~~~~~~~~

The sign-off modes are given in the following table.

=========  ====================================  ============  =======================
Mode       Clocks                                ``scan_en``   Resets
=========  ====================================  ============  =======================
``func``   888.8 ps and 2.0 ns, asynchronous     0             Functional
``shift``  5.0 ns on both clock ports (200 MHz)  1             Held inactive
=========  ====================================  ============  =======================

Scan capture uses the functional paths with ``scan_en`` low and is covered by the ``func`` timing.


9 Floorplan and clocking
------------------------

9.1 Outline
~~~~~~~~~~~

The outline is a rectangle of about 1.4:1 with its long side east-west. The first floorplan is sized
from the macro and cell areas in the following table. Utilization is the area of standard cells
(taps included, fill and decap excluded) plus macros, over the core area.

===================================  ======  ===================  =============
Item                                 Count   Size (um)            Area (um2)
===================================  ======  ===================  =============
``fakeram7_64x256``                  10      33.25 x 46.80        15,561
``fakeregfile_128x64``               1       8.36 x 33.60         281
Standard cells (estimate)            50,000                       8,000
Total                                                             23,842
===================================  ======  ===================  =============

At 44% the core needs 54,186 um2, which at 1.4:1 gives about 275 by 197 um. The height is rounded to
730 rows of 0.27 um (197.1 um). These figures are estimates until RTL freeze, when the outline is fixed
from the measured cell area and joins the sign-off limits.

9.2 Macro placement
~~~~~~~~~~~~~~~~~~~

The macros sit in two rows with a logic band between them. All fakeram pins are on the macro's west
edge, so each macro keeps a channel of at least 15 um on its west side for pin escape and hold
buffers. The placement rules are given in the following table.

===================  ======================================  ==============================================
Row                  Macros, west to east                    Placement
===================  ======================================  ==============================================
Bottom               ``u_dq_lo``, ``u_rob_lo_0`` to ``_3``   Flush with the south core edge, flipped (FS)
Top                  ``u_dq_hi``, ``u_rob_hi_0`` to ``_3``   Same x as the bottom row, R0, top edge at or
                                                             below H - S - 8 um
Band, east end       ``u_meta``                              Next to the packer and the stream registers
===================  ======================================  ==============================================

H is the core height and S the depth of the ceded strip (section 9.3). The bottom row is flipped so
that both rows have their read-data pins nearest the band. With H = 197.1 um the top row's top edge is
at or below 172.6 um and the band is about 79 um high. A column takes 33.25 um of macro and 15 um of
channel, so the five columns take 241.25 um and leave about 34 um at the east end.

The low half of the completion bus (bytes 0 to 31) runs along the south side of the band and the high
half along the north side. Each column taps its write data from the bus and feeds a distributed 4:1
read mux that runs east, so one 512-bit write bus and one 512-bit read bus cross each column. The
completion and request registers sit at the west end of the band, with the prefetcher and coalescer
between the two displacement-queue macros. The packer, ``u_meta`` and the stream registers sit at the
east end.

9.3 Ceded strip
~~~~~~~~~~~~~~~

The north strip that the second revision cedes is reserved from the first floorplan. Its depth S is
H/12 rounded up to the 0.27 um row grid (section 12.7). No macro, no west or east pin, and no
placement blockage that the second revision needs lies in the strip or within 8 um below it. The
descriptor and AHB pins are on the north edge and move down with it in the second revision, keeping
their order and spacing. Their logic is placed freely.

9.4 Pins
~~~~~~~~

Pins are placed by interface as given in the following table.

==========  =====================================  ==========  ============================================
Edge        Interfaces                             Layers      Rule
==========  =====================================  ==========  ============================================
West        ``cpl_``, ``req_``                     M4, M6      Below H - S - 8 um, ``cpl_data`` bytes 0 to
                                                               31 below bytes 32 to 63
East        ``stream_``                            M4, M6      Below H - S - 8 um
North       ``desc_``, ``ahb_``                    M5          Order and spacing kept in both revisions
South       clocks, resets, ``scan_``              M5          Pin channels nearest the middle of the edge
==========  =====================================  ==========  ============================================

9.5 Reserved M7 tracks
~~~~~~~~~~~~~~~~~~~~~~

Every third M7 track across the whole outline stays empty for the MAC receive buses that cross the
block. These are tracks 0, 3, 6 and so on, counted from the first M7 track at the die's west edge. M7
is vertical with a pitch of 0.064 um, so the reserved tracks lie 0.192 um apart. The floorplan puts an
M7 routing obstruction on each, and the abstract view leaves the same tracks free for the parent. No M7
power strap is used, because a strap would cover a reserved track.

9.6 Power grid
~~~~~~~~~~~~~~

The grid has followpin rails on M1 and M2, straps on M5 and M6, and the block's supply pins as an M8
and M9 mesh. Vias from M6 to M8 land on M7 pads between reserved tracks. The macros join the grid
through M5 straps over their M4 pins. Static IR drop is at most 2% per rail with 4 mW per 64x256
macro and 1 mW for the 128x64 at full rate, 41 mW of macro power in all (an estimate, from the
typical-only macro models).

9.7 Clock distribution
~~~~~~~~~~~~~~~~~~~~~~

Both clock pins are on the south edge near the middle. Each clock has a separate tree. Clock gates are
``ICGx1_ASAP7_75t_L`` cells behind ``dte_clock_gate`` with the enable ORed with the domain's reset and
the test enable on ``scan_en``. A clock gate serves each register group of 16 bits or more that has a
load enable. The clock arrival at the macros is planned against the registers that feed them, because
each fakeram input needs about 50 ps of hold at all corners (an estimate, typical-only model).


10 Timing
---------

10.1 Corners and margins
~~~~~~~~~~~~~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Setup uncertainty is 27 ps
on ``core_clk`` and 60 ps on ``fabric_clk`` in ``func``, and 60 ps on both in ``shift``. Hold
uncertainty is 8 ps. The macros have a typical view only, so a further 10% derate applies to them.
Long paths are cut in the RTL until placed slack at SS, with scan flops, clock gates, OCV and
uncertainty in, is within 5% of the period (44 ps on ``core_clk``). SLVT cells stay at or below 35%
of all cells, and LVT is the main flavour.

10.2 Port budgets
~~~~~~~~~~~~~~~~~

Every port is registered next to its pin. The external delays apply to all signals of an interface in
both directions, against the mean clock arrival. The time left inside the block is given in the
following table for ``func``.

============  ==============  ========  ===============  ============  ================
Interface     Clock           Period    External delay   Uncertainty   Inside the block
============  ==============  ========  ===============  ============  ================
``cpl_``      ``core_clk``    888.8 ps  445 ps           27 ps         416.8 ps
``req_``      ``core_clk``    888.8 ps  400 ps           27 ps         461.8 ps
``stream_``   ``core_clk``    888.8 ps  355 ps           27 ps         506.8 ps
``desc_``     ``core_clk``    888.8 ps  355 ps           27 ps         506.8 ps
``ahb_``      ``fabric_clk``  2.0 ns    1.0 ns           60 ps         940 ps
============  ==============  ========  ===============  ============  ================

In ``shift`` each port has 2.0 ns outside the block against the 5.0 ns clock, which leaves 2.94 ns.

10.3 Paths to watch
~~~~~~~~~~~~~~~~~~~

The paths to watch are the SRAM read (218 ps clock to output on the typical view, about 240 ps with the
10% derate, an estimate), the read bus across the core, the rotator select fanout, the fill-level loop,
the 48-bit span arithmetic in the coalescer and the ring's head-to-tail path. The crossings are bounded
by a maximum delay instead of being cut, and their hold checks are waived, because the handshakes
sample a stable word.


11 Test and scan
----------------

11.1 Scan
~~~~~~~~~

Full scan covers all flops but the first two stages of the two reset synchronizers. Flops are swapped
for SDFH scan flops after synthesis and stitched by location into chains of at most 500 flops, each
chain in one clock domain, so no lockup latch is needed. No chain ends on a synchronizer's first stage.
The top has 40 scan inputs and 40 scan outputs. The number of chains used is fixed at first synthesis,
and unused outputs are tied low. A scan shift simulation flushes a pattern through each chain.

11.2 Testbench
~~~~~~~~~~~~~~

The top-level testbench is self-checking against a SystemVerilog reference model of the packing written
from this specification. It reaches the block through its ports only. Its runs are given in the
following table.

==================  ===================================================================================
Run                 Content
==================  ===================================================================================
``workload``        Line-aligned, non-adjacent 64-byte blocks, random host latency up to 253 cycles,
                    stream always ready. Prints ``stream_beats`` and ``stream_cycles`` over a steady
                    window. The goal is a ratio of at least 0.8888.
``adjacent``        Adjacent aligned 64-byte blocks (four-line reads) at the same latency, same goal
``mixed``           Block sizes of 1 to 600 bytes at any offset, latency up to 253 cycles
``min_rtt``         Host at the minimum round trip
``bank_aim``        Completions aimed at the bank that the head reads next
``jobs16``          Jobs of 16 blocks of 64 bytes back to back, rate printed
``small``           Blocks of 1 to 32 bytes, several a line, rate printed
``errors``          Stray and duplicate completions, empty jobs and blocks, a job ending in an empty
                    block, repeated and overlapping blocks, misaligned list base, 4 KB page crossings,
                    address wrap
``backpressure``    Random ``stream_ready``, large merged blocks, limits written while jobs run
``ahb``             Every register, reset values, write-one-to-clear, error responses, reads while the
                    core domain is in reset
``core_reset``      Core reset alone in mid-traffic at its minimum length, an access in the first cycle
                    after it
``fabric_reset``    Fabric reset alone in mid-traffic at its minimum length, both resets together,
                    resets started in each cycle of a handshake transfer
==================  ===================================================================================

11.3 Other checks
~~~~~~~~~~~~~~~~~

A short four-state simulation in Icarus checks that no control output is unknown after both resets.
The request and completion protocol and the tag-ring pipeline are model-checked in Murphi, as described
in the Cosenza-DTE Protocol Models document, and every counterexample found there is a bench scenario.


12 Sizes and margins
--------------------

12.1 Tag ring
~~~~~~~~~~~~~

A tag is taken in cycle A and its request is on the port in cycle R = A+1. With the host round trip of
225 ns (253 cycles) the completion is at the port in cycle R+253, is in the completion register in the
next cycle and is passed by the head at the end of that cycle. The tag is held for 253 cycles plus 3
(allocation, request and completion register), 256 in all, and can be taken again in cycle A+256.
A ring of 256 tags therefore turns one tag a cycle with no spare cycle. Any stage added to the loop, or
any head pass deferred by a bank conflict, costs rate that is never made up, which is why the head
read has priority at its bank. ``LIMIT_TAGS`` below 256 lowers the rate at this round trip to
``LIMIT_TAGS``/256 lines a cycle.

12.2 Minimum host round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host returns no completion earlier than 16 cycles after its request. A tag released at the end of
cycle X is allocated in X+1 at the earliest, its request is on the port in X+2 and its completion
cannot be written before X+19. By then the old line left its slot in X+1 and its metadata left with
it. The metadata of the new record is in ``u_meta`` within about 10 cycles of its allocation (request
register, up to 8 cycles in the write queue, the write), and in the read-ahead buffer 2 cycles later.
A line that returns at the minimum round trip therefore finds its metadata ready and does not stall the
head. The bench asserts the minimum.

12.3 Write pool and completion credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion credit turns in 3 cycles. The completion is at the port in cycle C and leaves the
completion register in C+1 when it goes straight to its bank. The credit is counted at the end of C+1
and is on ``cpl_credit`` in C+2, and the host can use it in C+3. One completion a cycle therefore needs
as many credits as the loop has cycles, plus one for each completion waiting in the pool. The block
grants 5, one for the completion register and one for each of the 4 pool entries, so the host cannot
have more completions inside than the block can hold and the pool cannot overflow. Full rate holds
while the pool holds at most 5 minus the loop length entries, which is 2. Each cycle added to the
credit return, such as a credit counter registered ahead of the ``cpl_credit`` flop, takes one of
these spare credits.

The head reads one bank in a cycle at most, so 3 banks can take a write in each cycle. With random
order a completion meets the head's bank about one time in four and waits one cycle. Completions aimed
at one bank drain at 3 writes in 4 cycles, and the credits then slow the host without loss.

12.4 Read path
~~~~~~~~~~~~~~

A read-path credit is taken by a pass in cycle P, the line is in the packer's FIFO at the end of P+2,
is popped at the earliest in P+3, and the credit can be used again in P+4 (P+5 when the return is
registered, set at RTL freeze). At one line a cycle at most 5 credits are in the loop, so 8 credits
sustain the rate and leave 3 for a packer that stops for a cycle (a job-end line that needs two beats,
or a two-range line with one merge source). With 4 entries held about 5 cycles, the path would carry
only 0.8 lines a cycle.

12.5 Job FIFOs and the shortest full-rate job
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A job's record stays in the packer's job FIFO from its first line record to its last beat, one tag loop
plus the read path, about 270 cycles. A job of n blocks of 64 bytes whose list starts on a line
boundary uses the completion port for 9n/8 cycles, so about 240/n jobs are in flight. A job of 16 blocks
(18 port cycles) leaves about 15 jobs in flight, half the FIFO of 32. At 8 blocks about 30 are in
flight, which leaves no room for the spread of host latency, so full rate back to back is specified
from 16 blocks. On the prefetch side the displacement queue runs at most 64 list lines ahead and a
16-block job has 2 list lines, so the prefetcher's job FIFO of 32 and the queue fill together. A list
that does not start on a line boundary costs one more list line for the job.

12.6 Displacement queue
~~~~~~~~~~~~~~~~~~~~~~~

At full rate the coalescer uses one list line every 9 cycles, and a list line must be requested a tag
loop before it is used, so about 256/9 = 29 list lines are in flight. The queue holds 64 lines (512
pairs in two 64x256 macros), more than twice that. A list line is written with priority over the
coalescer's read, which costs the coalescer one cycle in nine at most. The coalescer reads a whole line
into a 16-pair buffer, so it reads the queue once for each 8 pairs and has time to retry.

12.7 Strip depth
~~~~~~~~~~~~~~~~

Moving utilization from 44% to 48% on the same cells and macros needs a core height of 44/48 = 11/12 of
the base, so the strip is H/12 deep. It is rounded up to the 0.27 um row grid so that the second
revision has whole rows, S = 0.27 ceil(H / 3.24). With H = 197.1 um (730 rows), H/12 = 16.43 um and S
is 61 rows, 16.47 um. The second revision's core is 669 rows (180.63 um) high, which gives 48.01%.
The top macro row lies at or below H - S - 8 um, which is 0.05 um tighter than 11H/12 - 8 um because of
the rounding.

12.8 Request credits
~~~~~~~~~~~~~~~~~~~~

A request credit is used in allocation cycle A, the request is on the port in A+1, and a credit that the
host returns in A+2 is counted at the end of A+2 and can be used in A+4. At one request a cycle the
host must therefore keep at least 4 credits in the loop, plus its return delay. The counter holds
up to 31 credits.


13 Figures set at RTL freeze
----------------------------

The figures in the following table are planned here and confirmed against the RTL or the first
placement at RTL freeze.

==========================================  ========================  ========================================
Figure                                      Planned                   Set from
==========================================  ========================  ========================================
Outline (core width and height)             275 x 197.1 um            Measured cell area at 44%
Strip depth S                               16.47 um (61 rows)        Final core height
Reset release                               5 edges after the rise    ``dte_reset_sync``
Completion credit loop                      3 cycles                  ``dte_rob``
Read-path credit loop                       4 cycles                  ``dte_rob``, ``dte_packer``
Config and status delays                    16 ``fabric_clk`` cycles  ``dte_sync_handshake``
Scan chains used                            at most 40                First synthesis
Cell count                                  about 50,000              First synthesis
==========================================  ========================  ========================================
