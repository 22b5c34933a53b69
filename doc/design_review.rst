=========================
Cosenza-DTE Design Review
=========================

The architecture plan was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete cases through it and reported only
faults that they could show. The micro-architecture that followed, which fixes every interface and
changes the plan in places, was reviewed again in the same way before the RTL. No requirement was
eased.

Changes to the architecture made with the RTL are added to section 3 with the case that called for
them. Faults found after the RTL was written, by the protocol models, the bench and the first trial
synthesis, are listed in section 4. The plan of the shrunk revision ``dte_shrink`` was reviewed in the
same way before its first layout run, and section 5 holds the result.

In the tables below, bench runs are named by their ``+test`` argument and the Murphi models by their
names in the Cosenza-DTE Protocol Models document. The floorplan check is the CI check of the placed
design against the floorplan and scan targets.


1 Faults in the plan
--------------------

The faults found in the architecture plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan spread 598 west pins and 538 east pins over the whole edge, so about 43 completion
       pins and 45 stream pins sat in the north strip that the second revision gives up. They would
       have to move, and the pin comparison could not show zero moved pins.
     - high
     - All west and east pins lie below the strip and its 8 um margin from the base revision on.
     - Floorplan check, pin comparison of the two revisions
   * - R2
     - A tag released at the end of cycle 255 is taken again in cycle 256, and its new ranges were
       written into ``u_meta`` before the old line's ranges were read in cycle 259. At full rate every
       line was packed with wrong offsets, and a fast host could overwrite a slot before its read.
     - high
     - A slot is released only when its line has left it and its metadata has been read ahead. The
       metadata travels with the line. The host's minimum round trip of 16 cycles is specified and
       asserted.
     - ``mixed``, ``min_rtt``, bench assertion on the round trip
   * - R3
     - Four read-buffer entries, each held about 5 cycles, carry at most 0.80 lines a cycle against
       the 0.889 needed.
     - high
     - The read path holds 8 lines and is managed by credits.
     - ``workload``
   * - R4
     - With completion writes first at a bank, a deferred head read delays a release by a cycle that
       is never made up. A host that repeats this once a ring turn gives 8/9 x 256/257 = 0.885 beats a
       cycle.
     - high
     - The head read has priority at its bank, and the completion waits in the write pool (S1).
     - ``workload``, ``bank_aim``
   * - R5
     - A core reset alone leaves reads outstanding at the host. Their completions arrive up to 253
       cycles later, match reused tags of a new job and corrupt it, and the request credits restart
       while the host still owes returns.
     - high
     - The core reset also resets the host port's credit state and lasts at least 256 cycles. A
       completion whose tag is not outstanding is dropped, counted and flagged.
     - ``core_reset``, ``errors``
   * - R6
     - Port outputs forced from the raw reset change between clock edges, inside the neighbours'
       input budgets, so a neighbour out of reset could see half a transfer.
     - medium
     - Port outputs change only at clock edges. A flop closes the ports at the first edge of the
       synchronized reset and the rest of the domain is cleared one edge later.
     - ``core_reset``, ``fabric_reset``, four-state simulation
   * - R7
     - A gated register with a synchronous reset keeps its old value when its enable is low during
       reset, for example a done flag left set.
     - medium
     - The clock-gate wrapper enables its clock while the domain's reset is asserted.
     - ``core_reset`` and ``fabric_reset`` from random start states, mutants on the resets
   * - R8
     - The 4-entry job queue was the only store of ``stream_job``. Back-to-back jobs of 64 blocks live
       about 335 cycles, so four entries give at most 0.76 beats a cycle.
     - medium
     - Job records travel in FIFOs of 32 jobs. Jobs of 16 or more blocks of 64 bytes run at full rate
       back to back.
     - ``jobs16``
   * - R9
     - A third merge source cannot raise the small-block rate, because a line record names two ranges
       (three need 36 bits). About 6,000 cells would do nothing.
     - medium
     - Trial synthesis compares 1 and 2 merge sources only.
     - ``small``, cell count at first synthesis
   * - R10
     - The plan's 280 by 200 um core is really at 42.6%. With less than about 6,250 um2 of cells the
       frozen top row would fall inside the strip, and at 44% it had only 6.6 um of margin.
     - medium
     - The top row is placed from the frozen outline, its top edge at or below the strip less 8 um,
       and the band takes the height that is left.
     - Floorplan check, second-revision floorplan

The reviewers also checked, and found no fault in, the SRAM read and write paths and the cross-die
wires at 888.8 ps, the port budgets with every port registered at its pin, the IR drop with M6 to M8
via stacks between reserved M7 tracks, and the cell count. They estimated about 13,900 hold buffers at
the macro inputs (an estimate from the typical-only macro model), which the clock plan for the macros
is meant to reduce.


2 Faults in the micro-architecture
----------------------------------

The faults found when the micro-architecture was reviewed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Completions aimed at one bank overflow a two-entry write buffer of that bank, since the bank
       takes only 3 writes in 4 cycles while the head reads it. A safe credit count would be 3, and 3
       credits against a 3-cycle credit loop leave nothing for a waiting completion, so no single count
       is both safe and fast.
     - high
     - A write pool of 4 entries shared by all banks, with 5 completion credits. The completion
       register and the pool can hold every credit, so the pool cannot overflow.
     - ``bank_aim``, ``workload``
   * - S2
     - The data address of a block was not defined, so the RTL and the reference model could differ
       on any block.
     - high
     - The data address is the list base plus the zero-extended displacement, modulo 2\ :sup:`64`.
     - ``mixed``, ``errors``
   * - S3
     - An empty job, or a job ending in an empty block, had no line to carry its end, so no last beat
       was sent.
     - high
     - An empty record carries the end of a job with no byte and gives a zero-byte last beat. The open
       line is held until the next block with bytes, or the job's end, is known.
     - ``errors``
   * - S4
     - Repeated or overlapping blocks could ask for 128 bytes from one line in one record, more than one
       line holds.
     - high
     - The ranges kept from one line total at most 64 bytes. Otherwise the line is read again under a
       new tag.
     - ``errors``
   * - S5
     - The reset synchronizer's asynchronous assertion reached synchronous resets, port registers and
       clock-gate enables directly, so it could arrive inside a setup window.
     - medium
     - Two plain flops after the synchronizer drive the port closing, and a third the domain's reset and
       the clock-gate enables.
     - ``core_reset``, ``fabric_reset``, four-state simulation
   * - S6
     - A read that waits for its last line, or for as many free tags as it has lines, leaves freed
       tags unused, which lengthens the tag loop and drops the rate below 8 in 9 (adjacent blocks at
       ``LIMIT_LINES`` 1 and a 253-cycle round trip: 31,763 beats in 36,000 cycles).
     - high
     - The assembled lines go in every cycle with a free tag, cut to the free tags, and the read's
       other lines follow in the next requests.
     - ``adjacent``


3 Changes to the plan
---------------------

The changes that the micro-architecture made to the plan are listed in the following table, each with
the case that called for it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Change
     - Covered by
   * - C1
     - S1
     - high
     - One shared write pool of 4 entries replaces the two-entry write buffer of each bank, with 5
       completion credits granted after reset.
     - ``bank_aim``
   * - C2
     - S3
     - high
     - The empty record, which takes a tag as done, issues no read and gives the zero-byte last beat.
     - ``errors``
   * - C3
     - A four-line read that starts in the last lines of a 4 KB page crosses into the next page, which
       a PCIe read request must not do and which the host translates as a separate page.
     - high
     - All lines of a read have equal address bits 63:12. A block that crosses a page continues in a
       new read.
     - ``errors``, ``adjacent``
   * - C4
     - S2
     - high
     - The data address rule, with wrap modulo 2\ :sup:`64`.
     - ``mixed``, ``errors``
   * - C5
     - S4
     - high
     - At most 64 bytes kept from one line in one record.
     - ``errors``
   * - C6
     - S5
     - medium
     - The reset synchronizer is followed by three plain stages, with separate port-closing and reset
       outputs.
     - ``core_reset``, ``fabric_reset``
   * - C7
     - S6
     - high
     - Reads are shortened to the free tags.
     - ``adjacent``
   * - C8
     - The plan required an 8-byte aligned list base but gave no outcome for a base with bits 2:0 set.
     - low
     - Those bits are treated as zero, and the descriptor is counted in ``MISALIGNED_COUNT`` and
       flagged in ``ERROR``.
     - ``errors``, ``ahb``
   * - C9
     - Counters in the fabric domain would need each event, up to one a ``core_clk`` cycle, to cross
       to a 500 MHz domain one by one, and events would be lost.
     - medium
     - The counters count in the core domain and are copied as one word through a four-phase
       handshake. The fabric keeps the last word while the core is in reset.
     - ``ahb``, ``core_reset``
   * - C10
     - Limit registers in the fabric domain read directly by the core's allocation logic would be an
       unsynchronized multi-bit crossing.
     - medium
     - The limits reach the core through a second handshake. The core copies reset to 256 and 3 and
       then follow the fabric registers.
     - ``backpressure``, ``fabric_reset``
   * - C11
     - A ``LIMIT_TAGS`` of 0 stops allocation and hangs every job.
     - low
     - A written value is clipped into 1 to 256.
     - ``ahb``
   * - C12
     - The plan gave no response for a register access of the wrong size, alignment or address.
     - low
     - Such an access gets the two-cycle ERROR response and changes nothing.
     - ``ahb``
   * - C13
     - With C1 every bank that the head does not read takes a write in each cycle, so up to three
       pool lines and the completion register's line go to three banks at once. That needs three
       512-bit write buses across the columns, and the floorplan provides one that every column
       taps. Bank pins driven straight from the late pass decision would also have to reach the far
       column in the same cycle.
     - high
     - One write register drives one 512-bit write bus, one bank write a cycle. The line is chosen
       from registered state, away from the bank that the head may read, in the order pool line,
       completion register, oldest line. A line with nowhere to go is retained in the completion
       register and forwarded from there. Every bank pin is driven from a register, so the bank
       write is in C+2, the head read is one cycle after the pass and the head path takes 8 cycles,
       exactly the limit. The credit count of C1 is unchanged.
     - ``bank_aim``, ``workload``, ``min_rtt`` (head latency), ``mixed``. The ``pipeline`` model
       keeps a write for each bank and does not cover this change.


4 Findings after the RTL
------------------------

The faults found by the protocol models, the bench and the first trial synthesis are listed in the
following table. Each counterexample of the models is a bench scenario, named M1 to M7 in the
Cosenza-DTE Protocol Models document.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A host that grants its request credits as soon as its own reset ends grants them while the
       block is still in reset, and the pulses are ignored. Once all 8 grants are lost the block
       never requests again and every job hangs.
     - high
     - After a core reset the host grants request credits only after it has counted the first
       ``cpl_credit`` pulse.
     - ``ports`` model, ``core_reset`` (M1)
   * - F2
     - A host side that leaves reset after the block misses the block's initial ``cpl_credit``
       pulses. It never holds the credits to return a completion, and the block hangs.
     - high
     - The host side leaves reset no later than ``core_rst_n`` rises.
     - ``ports`` model, ``core_reset`` (M2)
   * - F3
     - The ring marks a tag outstanding at the end of its allocation cycle, one cycle before the
       request is on the port. A stray with that tag on the port in the allocation cycle is looked up
       afterwards and taken as the line. The requested line is then dropped as a stray, and the
       packer receives the stray's data.
     - medium
     - None in the block, which cannot tell the two apart. The outcome at this boundary is
       specified, and the host must never send such a completion.
     - ``pipeline`` model, ``min_rtt`` (M3)
   * - F4
     - A forward from the completion register on a tag match alone passes a duplicate of the head's
       tag to the packer when the line itself is already in its bank.
     - high
     - Only a completion that the lookup takes, or a retained line, is forwarded. The ring sets done
       only for a tag that was outstanding.
     - ``pipeline`` model, ``errors`` (M4)
   * - F5
     - The ``workload`` run measured 0.8705 beats a cycle (3,482 beats in 4,000 cycles, seed 1)
       against the goal of 0.8888. The bench's host sent a line held by one credit stall only in a
       free calendar cycle, up to 49 cycles late, and the lists started inside a line, which costs a
       ninth list read in each 64-block job. A 4,000-cycle window also quantizes the figure by 0.00025.
     - high
     - The host sends earliest deadline first, rate-run lists start on a line boundary, and the
       window is 36,000 cycles. The run now gives 31,999 beats in 36,000 cycles (0.88886). Jobs of 16
       blocks and reads of two and four lines reach 8 in 9 with the request arbiter of S6.
     - ``workload``, ``adjacent``, ``jobs16``
   * - F6
     - The first trial synthesis gives 96,741 cells with ``MERGE_SOURCES`` = 2 and 89,084 with 1,
       against the plan's estimate of about 50,000, so the outline planned from the estimate is too
       small.
     - medium
     - The planned size is corrected to the measured one and the outline is sized from the measured
       area. ``MERGE_SOURCES`` stays 2, because neither setting comes near the plan and 2 gives the
       small-block rate.
     - Trial synthesis, CI floorplan check, ``small``


5 Review of the shrunk revision
-------------------------------

The plan of the shrunk revision (the specification, section 9.8, with sections 9.3 and 12.7 that it
rests on, its flow settings and scripts, its sign-off configuration and run shrink-fp-1) was reviewed
before the revision's first layout run. The cases were worked on the databases that exist. The base is
the global placement of run place-7 and the ECO layout of run route-4, with the drop map of run
signoff-w6. The shrunk revision is the floorplan and global placement of run shrink-fp-1. The figures
were read with short OpenROAD queries at 2 threads. Densities are cell area (taps included, fill and
decap excluded) over the row area left free by the macros. Distances are Manhattan, between centres.
Timing is setup at SS with ideal clocks and placement wire estimates, before any repair. Section numbers
are those of the Cosenza-DTE Specification. A projected figure scales a region's cell area by the growth
that the same region of the base had from place-7 to route-4 (tree, repair, hold buffers and ECO), and
is an estimate.

The faults found are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The scan chains are stitched again on the shrunk placement, while the ``[frozen]`` table keeps
       logic, which compares every scan input. The logic item read 23,211 changes, every one a scan
       input or output, so the revision cannot pass sign-off with this table. Keeping the base's chain
       order is no way out. On the shrunk placement that order needs 387,336 um of scan wire from flop
       to flop, against 58,991 um for the restitched chains and 59,370 um for the base on its own
       placement. The added 328,345 um is 40% of the placement's wire length.
     - high
     - Chains stay rebuilt, and logic leaves the ``[frozen]`` table, whose reason then says that the
       scan order is free. Equivalence rests on the equiv and rtl groups against the base's synthesized
       netlist with ``scan_en`` held low, the ports and pin order items, and the scan shift simulation
       of every chain. This reads the chain order as part of the cell placement that the requirements
       leave free. Section 9.8.2 states the rule, and each revision hands off its own chain order,
       because the base's test patterns do not apply to the shrunk netlist.
     - Run shrink-fp-1 shows the failure. No run yet with the changed table.
   * - D2
     - Section 9.8.4 measures each north pin's reach to the nearest cell on its net, which is the port
       buffer at the pin, and section 10.2 says that every port is registered next to its pin. The logic
       behind the north pins is farther, and further still in the shrunk revision. The ``desc_ready``
       register is 130.2 um from its pin (88.8 um in the base), and ``desc_valid`` meets an AND3 124.5
       um away (79.2 um) before its register. The ``ahb_haddr`` decode gates lie up to 118.0 um away
       (44.0 um), the ``ahb_hwdata`` gates up to 71.4 um (14.3 um), and 20 of the 32 ``ahb_hrdata``
       registers are more than 20 um from their pins, the farthest 64.1 um (none in the base, farthest
       16.5 um). Only the ``desc_data`` registers come closer (17.0 um against 53.6 um).
     - medium
     - Section 9.8.4 gives the reach from each pin to its first register or gate, by interface. Section
       10.2 lists ``desc_valid``, ``desc_ready`` and the AHB inputs as ports that are not registered at
       the pin in either revision. A placement region for the intake's and the AHB slave's port logic
       under their pin spans is added only if the routed timing or the port skew of D3 misses.
     - Run signoff-s19 on the routed shrunk layout ahead of its ECO: port skew passes, and the worst
       setup path (-6.7 ps) is inside the reorder buffer, not at a north port; a north input misses hold
       by 2.1 ps at FF (case D3). No placement region was added. Run signoff-s24 on the present RTL's
       routed shrunk layout: core port skew passes (41.8 ps at SS), hold passes at every corner, and
       the 5 setup misses (-27.2 ps at SS) lie inside the reorder buffer, none at a north port.
   * - D3
     - The reach of D2 costs the north interfaces slack. The worst ``desc_`` input path loses 37.6 ps
       (350.4 to 312.8 ps), ``desc_ready`` 30.2 ps (286.5 to 256.3 ps), the worst AHB input 105.3 ps
       (452.2 to 346.9 ps) and the worst AHB output 182.8 ps (811.3 to 628.5 ps). Every budget is still
       met, but the figures have no clock tree, and the clock arrival of the ``desc_ready`` register,
       which now stands in the channel west of ``u_rob_hi_2``, against the other ``desc_`` registers
       (port skew) has not been measured.
     - low
     - None for setup. The shrunk revision's sign-off must read port skew and slack at the ``desc_`` and
       ``ahb_`` registers, and a miss there is fixed as in D2.
     - Run signoff-s19 (routed, ahead of the ECO): the port skew items pass and the setup misses lie
       inside the reorder buffer and the packer, but one of the 4 hold misses at FF is a north port
       path, ``desc_data[109]`` to ``u_intake.input_data[109]`` (-2.1 ps), beside scan input paths.
       Run signoff-s24 on the present RTL: port skew of the ``desc_`` and ``ahb_`` registers passes,
       no north port path misses setup or hold, and hold passes at every corner (+3.9 ps at FF).
   * - D4
     - Section 9.8.5 says that pin access is the base's, because the pins and channels keep their
       places. The cells that the strip pushed out of the rows above the macros went into the band and
       the channels. The band's middle rises from 37.0% to 40.1% and its east end from 39.1% to 43.0%.
       The 10 um behind the east pins rise from 43.1% to 47.1%, projected at 55.4% against 50.7% in the
       base's routed layout. The channel west of ``u_dq_hi`` rises from 29.2% to 35.8%, projected at
       47.6% (38.8%), and the channel west of ``u_rob_hi_3`` from 10.2% to 18.1%. No case fails on these
       figures, but the east pin zone and the west top channel take routing that the base's layout never
       had to find.
     - low
     - Section 9.8.5 gives the local densities in place of the claim. The shrunk revision's global route
       decides. If the east pin zone overflows, a partial placement blockage behind the east pins brings
       it back to the base's density.
     - Run shrink-fp-3: global route with no overflow after 8 extra iterations and 1,510,043 um of
       wire (the base's grt-9: 1,470,657 um). Its demand map shows the busiest gcells along the band's
       edges and at the channel mouths, as in the base. The soft blockages over the rows above the top
       macros and their channels hold global placement only. Runs shrink-grt-23 and shrink-route-24 on
       the present RTL: no overflow after 10 extra iterations (1,573,464 um), and the detailed route
       ended with no violation after seven passes; routing and drc pass in run signoff-s24.
   * - D5
     - Section 9.8.6 expects the drop to stay at or below the base's because the path to the nearest
       strap is shorter. Sign-off feeds each net over its whole M9 pin shapes, which lie at the same x
       in both revisions, so no cell is nearer its feed. What changes is the current density, since the
       same cell power is drawn from 8.5% less core area, 1.093 times the current per unit area. In the
       base's drop map the worst node is ``u_meta`` at 10.67 mV (1.52%), whose M4 to M5 connection is
       the same in both revisions, and the worst standard-cell node 8.37 mV (1.20%). Scaled by 1.093
       they become about 1.31% for the cells and at most 1.67% at ``u_meta``, both under 2% (an
       estimate, typical-only macro models).
     - low
     - Section 9.8.6 gives the cause in place of the shorter path, with the measured drop.
     - Run signoff-s19 (routed, ahead of the ECO): ir passes with 1.55% on VDD and 1.64% (11.5 mV)
       on VSS, inside the estimate. Run signoff-s24 on the present RTL: 1.66% on VDD (11.6 mV at a
       clock buffer) and 1.53% on VSS (10.7 mV at ``u_meta``).
   * - D6
     - Every stage of the shrunk revision lists the base's final database as an input, to read pins and
       macros from it. The pending list calls for a second ECO round on the base, and that round
       rewrites the database, so the whole shrunk layout runs again although no ECO moves a pin or a
       macro. The base's floorplan database already holds the same 1,461 pin shapes and 11 macro places
       as the ECO layout, with no difference.
     - low
     - The floorplan reads pins and macros from the base's floorplan database. The final database stays
       the ``[frozen]`` start and the pin comparison's base, so the shrunk revision's sign-off still
       runs after the base's last ECO.
     - Pin and macro listing of place-7's floorplan and route-4. Made in commit 383db54. Run
       shrink-fp-3 laid the shrunk revision out from the base's floorplan database, and its pin
       comparison against that database passed every item (0 moved pins on the south, east and west
       edges, 0 moved macros).

The review also checked the following cases and found no fault. The top macro row ends 9.63 um (35 rows)
below the shrunk core's top edge and 10.71 um below the die edge, 1.63 um inside the 8 um keep-out. The
rows above it offer 3,074 um2, filled to 32.1% after global placement (about 41% projected). An M8 strap
of each net lies over those rows (VDD from 206.185 to 207.785 um, VSS from 200.785 to 202.385 um), and
the macro abstract blocks only M1 to M4, so the north pin wires and the clock can cross the top row on
M5 to M7. Both floorplans reserve 1,674 M7 tracks at the same x, the first centred at 0.016 um, each
over the full die height, and the die width is exactly 1,674 periods of 0.192 um, so the pattern runs on
across both edges. The grid keeps its 29 VDD and 30 VSS M9 pins at the same x and has 19 M8 straps a net
against 21, and the 6,308 via stacks are the base's 6,972 scaled by 19/21. Utilization follows one rule
in both revisions (section 9.1), judged at the outline and on the placed database. By that rule the
base's routed layout reads 48.57% and the shrunk one is projected at 52.7%. The floorplan check's band
of 1 point would also pass a strip of 56 rows (47.04% at the outline), but the floorplan and the pin
comparison hold the strip to exactly 72 rows. Sign-off's frozen check does not hold the pin shapes, the
outline or the macro places, because its pins and outline items would fail on the north move and its
placement item on every cell. These rest on the pin comparison, whose failure fails ``make shrink-
signoff``. The die is 67,775 um2 against the goal of 67,780 um2.
