===================================
Cosenza-DTE Interface Specification
===================================

The block ``dte`` has four core-domain interfaces, an AHB-Lite register slave in the fabric domain,
and clock, reset and scan ports. Port names carry a fixed prefix for each interface. Each output is
driven from a flip-flop and each input is registered next to its pin, so outputs change only at
rising edges of their clock. The formats of the descriptor, the list entry and the stream bytes, and the
data address rule, are given in the Cosenza-DTE Specification, sections 2 and 3.

A cycle is one period of the interface's clock. A signal is said to be in cycle X when it is sampled at
the rising edge that ends cycle X.


1 Transfer conventions
----------------------

Two kinds of interface are used. On a valid/ready interface (descriptor, stream) a transfer happens at
the rising edge at which valid and ready are both high. Valid never depends combinationally on ready.
Once valid is high it stays high, and the payload stays unchanged, until the transfer. The only
exception is the closing of the ports at a reset (section 7).

On a credit interface (request, completion) the receiver grants credits by holding its credit signal
high for one cycle for each credit. The sender transfers by holding valid high for one cycle, and each
transfer uses one credit. A transfer is never refused. A sender can use a credit in the cycle after the
one in which it was granted, and it can transfer in consecutive cycles.


2 Ports
-------

2.1 Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and scan ports are listed in the following table.

================  ===  =====  ========================================================
Port              Dir  Width  Meaning
================  ===  =====  ========================================================
``core_clk``      in   1      Core clock, 1.125 GHz
``fabric_clk``    in   1      Fabric clock, 500 MHz, asynchronous to ``core_clk``
``core_rst_n``    in   1      Core domain reset, active low, asserted asynchronously
``fabric_rst_n``  in   1      Fabric domain reset, active low, asserted asynchronously
``scan_en``       in   1      Scan shift enable and test enable of every clock gate
``scan_in``       in   52     Scan chain inputs, one for each chain
``scan_out``      out  52     Scan chain outputs, one for each chain
================  ===  =====  ========================================================

2.2 Descriptor
~~~~~~~~~~~~~~

The descriptor ports (``core_clk``, north edge) are listed in the following table.

===============  ===  =====  =================================================
Port             Dir  Width  Meaning
===============  ===  =====  =================================================
``desc_valid``   in   1      A descriptor is offered
``desc_data``    in   128    Descriptor
``desc_ready``   out  1      The block takes the descriptor
===============  ===  =====  =================================================

2.3 Request
~~~~~~~~~~~

The request ports (``core_clk``, west edge) are listed in the following table.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``req_valid``    out  1      One read request
``req_addr``     out  64     Byte address of the first line, bits 5:0 zero
``req_tag``      out  8      Tag of the first line. Line i uses tag ``req_tag`` + i modulo 256.
``req_lines``    out  2      Number of lines minus one
``req_credit``   in   1      One request credit granted
===============  ===  =====  ====================================================================

2.4 Completion
~~~~~~~~~~~~~~

The completion ports (``core_clk``, west edge) are listed in the following table.

===============  ===  =====  ====================================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================================
``cpl_valid``    in   1      One completion, one line
``cpl_tag``      in   8      Tag of the line
``cpl_data``     in   512    The 64 bytes of the line
``cpl_credit``   out  1      One completion credit returned
===============  ===  =====  ====================================================================

2.5 Stream
~~~~~~~~~~

The stream ports (``core_clk``, east edge) are listed in the following table.

=================  ===  =====  ==================================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================================
``stream_valid``   out  1      A beat is offered
``stream_data``    out  512    Packed bytes. Bytes at and above ``stream_bytes`` are zero.
``stream_bytes``   out  7      Bytes in the beat, 64 on every beat but a job's last
``stream_last``    out  1      Last beat of a job
``stream_job``     out  16     Job ID of the beat
``stream_ready``   in   1      The packet builder takes the beat
=================  ===  =====  ==================================================================

2.6 AHB-Lite slave
~~~~~~~~~~~~~~~~~~

The AHB-Lite ports (``fabric_clk``, north edge) are listed in the following table. The slave has no
``HPROT``, ``HBURST`` or ``HMASTLOCK`` input. Bursts are taken as single transfers.

==================  ===  =====  ===================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===================================================
``ahb_hsel``        in   1      Slave select
``ahb_haddr``       in   12     Byte address
``ahb_htrans``      in   2      Transfer type
``ahb_hwrite``      in   1      Write
``ahb_hsize``       in   3      Transfer size
``ahb_hwdata``      in   32     Write data
``ahb_hready``      in   1      Bus ready (previous transfer complete)
``ahb_hrdata``      out  32     Read data
``ahb_hreadyout``   out  1      Slave ready
``ahb_hresp``       out  1      Error response
==================  ===  =====  ===================================================


3 Descriptor interface
----------------------

Each descriptor taken starts one job. ``desc_data`` is captured in a pin register, and ``desc_ready``
is a register that is high when the 4-entry descriptor queue can take the pin register's descriptor
and one more. The send engine may offer a descriptor at any time, and it is taken at the first edge
at which ``desc_ready`` is high.

Each job taken produces its beats on the stream port in the order in which the descriptors were taken.
A descriptor whose list base has any of bits 2:0 set runs with those bits cleared and is counted in
``MISALIGNED_COUNT`` when it is taken. Bits 127:112 are ignored.


4 Request interface
-------------------

4.1 Request credits
~~~~~~~~~~~~~~~~~~~

The block's request credit count is 0 after a core reset. Each cycle with ``req_credit`` high adds one
credit, and each request uses one credit whatever its line count. The block sends a request only while
its count is above zero. The host must never have more than 31 credits granted and not yet used, and
after a core reset it grants none before the first ``cpl_credit`` pulse (section 7.2). ``req_credit``
is ignored while the core domain is in reset.

4.2 Requests
~~~~~~~~~~~~

``req_valid`` is high for one cycle for each request, and ``req_addr``, ``req_tag`` and ``req_lines``
are valid in that cycle only. At most one request is sent in a cycle. Each request obeys the rules
below, which a checker can hold it to:

* ``req_addr`` bits 5:0 are zero, and the request covers ``req_lines`` + 1 consecutive lines from
  ``req_addr``.
* All lines of a request have equal address bits 63:12, so no request crosses a 4 KB boundary.
* The line count is at most ``LIMIT_LINES`` + 1, with the value in force in the core when the read was
  allocated (section 8.4).
* Tags are taken from a ring in order. After a core reset the first tag is 0. Each request's first tag
  follows the last tag of the previous request, modulo 256, except that tags taken by empty records
  (jobs with no byte) are skipped without a request.
* The number of tags allocated and not yet released, empty ones included, never exceeds ``LIMIT_TAGS``
  as it stood in the core in the cycle before the allocation. In particular the lines requested and
  not yet completed never exceed it.
* A list read has one line. A data read covers lines that hold bytes of the job's blocks.
* List reads are sent in list order, and a job's first list read follows the last list read of the
  job before it.

Which lines are merged into one request follows the merge rules in the Cosenza-DTE Specification,
section 4. Those rules set the request pattern and the rate, but not the stream's content.

``REQUEST_COUNT`` counts each cycle with ``req_valid`` high.


5 Completion interface
----------------------

5.1 Completion credits
~~~~~~~~~~~~~~~~~~~~~~

After a core reset the block returns 5 completion credits, one a cycle, starting in the first cycle in
which ``cpl_credit`` may assert (section 7.1). After that it returns one credit for each completion
when it leaves the completion register or the write pool, whether dropped, sent to the displacement
queue, loaded onto the write bus or forwarded. A completion on the port in cycle C that leaves the
completion register at once has its credit on ``cpl_credit`` in C+2, so the host can send again in
C+3. ``cpl_credit`` is high for one cycle for each credit and at most once a cycle, and credits that
leave together are returned in later cycles. The host counts its credits from these pulses and starts
from zero at each core reset.

5.2 Completions
~~~~~~~~~~~~~~~

For each line of a request the host returns one completion, and only one. Its ``cpl_tag`` is
``req_tag`` + i modulo 256 for line i, and its ``cpl_data`` holds the 64 bytes of the line at
``req_addr`` + 64i. The host's obligations are the following:

* It sends a completion only while it holds a credit, and at most one a cycle.
* No completion is in a cycle earlier than 16 cycles after its request's cycle (completion cycle
  at least request cycle + 16).
* The order of completions is free, within a request and across requests, list and data alike.
* For the stream rate, each completion is at the port no later than 253 cycles after its request.
  Longer round trips lower the rate but do not change the stream.

A completion on the port in cycle C with tag t is taken as the line of t when t is outstanding at
its lookup in C+1. That holds when a request covering t is on the port in C+1 or earlier and no
completion for t has been taken since. Any other completion is dropped, counted in ``STRAY_COUNT`` and
flagged in ``ERROR``, and its credit is returned. Because the lookup cannot tell a stray from the line,
the host must never send a completion for a tag that it has not been asked for (section 9.1).
``cpl_valid`` is ignored while the core domain is in reset. The reorder buffer does not rely on the
minimum round trip above, which is kept as a margin and asserted by the bench.


6 Stream interface
------------------

A beat transfers at the edge at which ``stream_valid`` and ``stream_ready`` are both high. The beats of
a job follow the output rules of the Cosenza-DTE Specification, section 2.3. ``stream_job`` holds the
job ID of the descriptor on each beat of the job, and ``stream_last`` marks the job's last beat.
``stream_bytes`` is 64 on every other beat. On the last beat it is 1 to 64, or 0 for a job with no
byte.

``stream_ready`` may change in any cycle and for any length of time. No beat is lost or repeated.
While the stream is stopped, the packer's line FIFO fills, the head stops passing tags and new
requests stop once the ring is full. Completions for requests already sent are still accepted and
their credits returned, except the credit of the line that the head waits for, which is returned when
the head passes it. Back pressure therefore reaches the request port, and it holds back at most one
completion credit. ``BEAT_COUNT`` counts the beats transferred and ``JOB_COUNT`` the last beats
transferred.


7 Resets at the ports
---------------------

7.1 Closing and opening
~~~~~~~~~~~~~~~~~~~~~~~

Each domain closes its ports at the 3rd rising edge of its clock after its reset input falls, and opens
them again after the reset input rises, as given in the Cosenza-DTE Specification, section 8.2. Edges
are counted in the domain's clock. A port may still complete a transfer at the first 3 edges after the
fall. From the 4th edge after the fall up to the 5th edge after the rise, no input is taken and no
transfer completes. The port outputs in each state are given in the following table.

=================  ===============================  ===============================================
Output             While closed                     After the reset input rises
=================  ===============================  ===============================================
``desc_ready``     0                                May rise at the 6th edge
``req_valid``      0                                Rises after request credits arrive
``cpl_credit``     0                                Rises at the 6th edge with the first of 5 credits
``stream_valid``   0                                Rises with the first beat of a new job
``ahb_hreadyout``  0                                Rises at the 6th edge
``ahb_hresp``      0                                0 until an error response
``ahb_hrdata``     0                                0 outside a read data phase
=================  ===============================  ===============================================

Once a reset has been applied for its minimum length, these outputs and ``req_lines``, ``stream_last``
and ``stream_bytes`` have known values. ``req_addr``, ``req_tag``, ``stream_data`` and ``stream_job`` have
no meaning while their valid output is low.

A transfer that completes at the 3rd edge after the fall, the edge at which the ports close, is
complete for the neighbour and is then discarded by the reset. An input sampled at the 6th edge after
the rise is taken, so a ``req_credit`` pulse there is counted. A valid/ready transfer or an AHB
transfer can complete at the 7th edge at the earliest. Every edge count after the rise is one higher
when the rise falls inside the synchronizer's resolution window.

7.2 Core reset and the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset abandons all jobs and reads in flight. ``core_rst_n`` must be held low for at least its
minimum length, given in the Cosenza-DTE Specification, section 8.6. The host side of the request and
completion ports is reset with the core and follows these rules:

* It leaves reset no later than ``core_rst_n`` rises. A host that leaves reset after the block misses
  some of the 5 initial ``cpl_credit`` pulses and never has them back.
* At the reset it clears its request credit grants and its completion credit count.
* It either drops the completions that it still owes or returns them during the reset, where they are
  ignored. No completion of the old epoch may reach the port after the reset ends.
* It grants request credits only after it has counted the first ``cpl_credit`` pulse after the reset.
  A grant made earlier can meet the block still in reset and is then lost.
* It sends completions only against the new credits.

A beat that is offered but not taken when the ports close is withdrawn. The packet builder must treat
a core reset as the end of each job whose last beat it has not seen. A descriptor taken at the closing
edge is lost with the other jobs.

7.3 Fabric reset
~~~~~~~~~~~~~~~~

``fabric_rst_n`` must be held low for at least its minimum length (Cosenza-DTE Specification,
section 8.6). While it is low the core ports carry on. The effects on the limits and the counter
registers are given in the Cosenza-DTE Specification, sections 8.3 to 8.5, and their update delays
after the reset in section 8.4 below.


8 AHB-Lite registers
--------------------

8.1 Transfers
~~~~~~~~~~~~~

An address phase is taken at a rising edge of ``fabric_clk`` when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ) and the fabric ports are open. IDLE and BUSY transfers get
OKAY with no wait state and have no effect. A legal access is a word access (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0) to an address in the register map.

A legal access gets OKAY with no wait state. In its data phase ``ahb_hreadyout`` is high and
``ahb_hresp`` low. A read returns the register on ``ahb_hrdata``. A write takes ``ahb_hwdata`` at the
end of the data phase, so a read directly after a write to the same register returns the written
value. A write to a read-only register is ignored with OKAY.

Any other access gets the two-cycle ERROR response and changes nothing. In the first cycle of the data
phase ``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the second both are high. Unmapped
addresses include 0x024, 0x028, 0x100 and 0xFFC. ``ahb_hrdata`` is zero outside the data phase of a
legal read, and ``ahb_hresp`` is low outside data phases.

8.2 Register map
~~~~~~~~~~~~~~~~

The registers are listed in the following table. Bits not named read as zero. A write ignores them,
except in ``LIMIT_TAGS`` (section 8.3).

=======  ====================  ======  ===========  ==========================================
Offset   Name                  Access  Reset        Fields
=======  ====================  ======  ===========  ==========================================
0x000    ``ID``                RO      0x0D7E0100   Identification
0x004    ``LIMIT_TAGS``        RW      256          [8:0] tags that may be allocated at once
0x008    ``LIMIT_LINES``       RW      3            [1:0] lines per read minus one
0x00C    ``ERROR``             RW1C    0            [0] ``STRAY``, [1] ``MISALIGNED``
0x010    ``STRAY_COUNT``       RO      0            Completions dropped
0x014    ``MISALIGNED_COUNT``  RO      0            Descriptors with list base bits 2:0 set
0x018    ``JOB_COUNT``         RO      0            Last beats transferred
0x01C    ``BEAT_COUNT``        RO      0            Beats transferred
0x020    ``REQUEST_COUNT``     RO      0            Requests sent, list and data
=======  ====================  ======  ===========  ==========================================

8.3 Fields
~~~~~~~~~~

A write to ``LIMIT_TAGS`` takes the whole 32-bit word. A value of 0 is stored as 1 and a value above
256 is stored as 256, and a read returns the stored value. ``LIMIT_LINES`` allows reads of 1 to
4 lines.

The counters are 32 bits wide and wrap to zero. They count in the core domain and are cleared by the
core reset only. ``STRAY_COUNT`` counts completions dropped because their tag was not outstanding.
Completions ignored during a reset are not counted. A job with no byte counts one job and one beat.

``ERROR.STRAY`` is set when the fabric's copy of ``STRAY_COUNT`` changes to a value other than zero,
and ``ERROR.MISALIGNED`` in the same way from ``MISALIGNED_COUNT``. Writing 1 to a bit clears it, and
writing 0 leaves it. When a bit is set at the same edge at which a write clears it, the set wins and the
bit reads 1. A count that wraps to zero does not set its bit.

8.4 Update delays
~~~~~~~~~~~~~~~~~

The bounds of this section hold at the rated clocks.

A limit written over AHB is in force in the core within 16 ``fabric_clk`` cycles (32 ns) after the
write's data phase. Until then the old value applies. A counter read returns a value that is at most
16 ``fabric_clk`` cycles old. Both bounds are one handshake period plus one delivery, with each
two-flop synchronizer taking up to three edges of its clock.

The following bounds replace these for a limit written during a reset, or in the 16 ``fabric_clk``
cycles before it, and for a counter read from the start of a reset. After either reset ends, the
core's limits equal the fabric registers, and a counter read returns a word that the core offered
after the reset, within 96 ``core_clk`` cycles. Until then a counter read may return zero or a word
that the core offered before the reset.

The five counters are copied together, so they always come from one ``core_clk`` cycle. An ``ERROR``
bit is set within one ``fabric_clk`` cycle of the count that set it becoming readable, and the order
between the two within that cycle is free.


9 Collisions and ordering
-------------------------

9.1 Completion port and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes where requests meet on one tag, bank or memory are given in the following table. Cycle
C+1 is the cycle after the completion is at the port, when its tag is looked up.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two completions with one tag, the tag not yet allocated again
     - The first is taken. The second is dropped, counted in ``STRAY_COUNT``, flagged in
       ``ERROR.STRAY`` and its credit returned. The stream is unaffected.
   * - A completion with a tag that is free, never requested, or taken by an empty record
     - Dropped, counted and flagged, credit returned.
   * - A stray with tag t on the port in the cycle before the request for t, or in the request's
       cycle
     - The tag was allocated in that cycle, so the stray is taken as the line of t. The requested
       line is later dropped and counted as a stray, and the stream carries the stray's data. A
       stray two or more cycles before the request is dropped and counted, and the stream is
       correct. The host must never send such a completion.
   * - A completion for a tag in the cycle its tag is released
     - Its line was taken earlier, so the tag is not outstanding and the completion is dropped as
       stray. A tag released at the end of cycle X is outstanding again at the earliest for a lookup
       in cycle X+2.
   * - A duplicate that arrives after its tag was allocated again
     - Taken as the new line, which corrupts the stream. The host must never send it, and the block
       cannot detect it.
   * - The head reaches a tag whose completion is in the completion register and is taken there
     - The line is forwarded to the read path and never written. The credit is returned.
   * - A duplicate of a done tag in the completion register in the cycle that the head passes the
       tag
     - The duplicate is dropped and counted, and never forwarded. The head takes the line from its
       bank or the write pool.
   * - Several lines waiting for the one write bus
     - One line is written a cycle, in the order of the Cosenza-DTE Specification, section 5.4. The
       others wait in the write pool, and each credit is returned when its line is written or
       forwarded.
   * - A completion for the bank that the head reads in the next cycle
     - The head read goes first. The completion waits in the write pool and is written in a later
       cycle.
   * - The head passes a tag held in the pool
     - The line is forwarded from the pool, the entry freed and the credit returned.
   * - The pool is full and the completion register's line cannot leave
     - The line is retained in the completion register and written or forwarded from there later.
       All 5 credits are then inside, so no completion can arrive. With the 3-cycle credit loop
       this case cannot arise (Cosenza-DTE Specification, section 11.2), and the path is a guard.
   * - A list completion and a coalescer read on the displacement queue
     - The list line is written in the cycle after its lookup, and the coalescer's read is retried in
       the next cycle.
   * - A metadata write and a read of the same ``u_meta`` word
     - The read returns the old half, which is not kept, because a tag's half is kept only after it
       was written. The word is read again for that half.
   * - A completion without a credit, or earlier than 16 cycles after its request
     - Outside this specification. A line may be lost or overwritten.
   * - A completion while the core ports are closed
     - Dropped without a count, no credit returned.

9.2 Other ports and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes for the other ports and the registers are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A list read and a data read ready in one cycle
     - The list read is sent first.
   * - ``LIMIT_LINES`` written while reads are being assembled
     - Reads allocated before the new value is in force may use the old one. The stream is unaffected.
   * - ``LIMIT_TAGS`` written below the number of tags allocated
     - No tag is recalled. Allocation stops until the allocated tags fall below the new limit, and
       reads are then shortened to the free tags. The stream is unaffected.
   * - A descriptor offered while the core ports are closed
     - It is not taken. It is taken at the first edge with ``desc_ready`` high after the reset.
   * - A descriptor taken at the closing edge
     - Lost with the other jobs in the block.
   * - ``stream_ready`` dropped in the middle of a job
     - The beat on the port stays unchanged until taken. Later beats wait, and no beat is lost.
   * - ``stream_ready`` low when the core ports close
     - ``stream_valid`` falls at the closing edge without a transfer, and the beat is abandoned.
   * - ``req_credit`` high while the core ports are closed
     - Ignored.
   * - A register read while the core domain is in reset
     - OKAY. The counters show the last status word received before the reset.
   * - A write of 1 to an ``ERROR`` bit at the edge at which the bit is set
     - The set wins and the bit reads 1.
   * - An AHB transfer while the fabric ports are closed
     - The slave does not act on it. Its data phase, and a data phase in progress when the ports
       close, ends when they open with OKAY and zero read data, and a write in it has no effect.
   * - An AHB read directly after a write to the same register
     - Returns the written value.
   * - A counter event and a status copy in one ``core_clk`` cycle
     - The event is in that copy or in the next one. The order is free.
