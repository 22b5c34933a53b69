=======================================================================
Run shrink-fp-2: the shrunk revision on the new netlist to global route
=======================================================================

1 Setup
=======

``make shrink-floorplan``, ``shrink-place``, ``shrink-cts`` and
``shrink-grt`` with ``SHRINK_CORES=4`` ran the flow of commit 85bfcbd under
``nice -n 5``, beside the base's detailed route at 12 threads. The
netlist is the base's synthesized database of run synth-8 (RTL of commit
a67d4f7), and the pins and macros were read from the base's floorplan
database of the same run. Both were copied into the build folder with
their stamps, and ``make floorplan`` left the base's stages as they were.

Two changes separate this run from run shrink-fp-1, besides the new
netlist and the base's flow changes of runs place-8 to grt-8 (scan enable
tree, clock port buffers, clock rule and layer adjustments). The shrunk
floorplan runs ``macros_frozen.tcl`` in place of the base's macro script,
so the channel-mouth blockages that the base gained in run grt-8 were
missing from it. They are now copied from the base's database with the
macros. The shrunk stages' stamps also take their own section of
``config_shrink.mk``, while the base's input lists stay as they were.

The global route was stopped in its repair, 36 min 36 s into the stage
at a peak of 4.2 GB, to give the next trial its time (run shrink-fp-3).
The stage times were 3 min 36 s for the floorplan (1.1 GB), 16 min 57 s
for global placement (2.2 GB) and 37 min 25 s for resizing, detailed
placement and the tree stage (2.7 GB).

2 Floorplan and placement
=========================

The floorplan log::

    macros_frozen: 11 macros at the base's places, highest edge 200.160 um, 9.630 um below the core top, 10 blockages
    pdn_stacks: 6308 M6 to M8 via stacks
    scan_insert: 24403 flip-flops replaced by scan flip-flops

The pin comparison of the shrunk floorplan against the base's floorplan
passed every item (0 of 109 south, 538 east and 598 west pins moved, 216
north pins 19.44 um lower in order and spacing, 0 of 11 macros moved). The
floorplan check on the placed database passed every target, utilization
48.40% against 48%, longest chain 483 flops.

The placement is compared with the base's global placement of run place-9
in the following table. Densities are cell area over the row area that
the macros leave free, read with a short query on both placed databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, place-9
     - Shrunk, shrink-fp-2
   * - Target density, HPWL
     - 0.4844, 848,921 um
     - 0.5178, 847,477 um
   * - Least overflowed tiles in the routability passes
     - 5.80%
     - 6.94%
   * - Rows above the top macro row (x below 248.3 um)
     - 2,667 um2 in 29.07 um of rows, 37.1%
     - 823 um2 in 9.63 um of rows, 34.6%
   * - North-east corner beside the top row
     - 521 um2, 9.5%
     - 631 um2, 15.5%
   * - Band
     - 11,825 um2, 35.4%
     - 13,002 um2, 38.9%
   * - 10 um behind the east pins
     - 46.4%
     - 47.7%
   * - Setup after detailed placement, ideal clocks
     - -21.67 ps, TNS -108.9 ps
     - -23.59 ps, TNS -46.6 ps

3 Tree stage
============

The tree stage's report against that of run cts-9::

    repaired   slow  setup wns       0.0 ps  tns          0.0 ps
    repaired   slow  hold  wns     -32.6 ps  tns       -232.1 ps
    repaired   fast  hold  wns     -29.8 ps  tns       -992.8 ps
    instances 116009 before repair, 130620 after, 14090 hold buffers
    port summary core_clk       mean   533.1 ps, 27 late, 2 moved

Run cts-9 ended at -18.5 ps of setup and -25.1 ps of hold at FF with 13,679
hold buffers and no late port register. Of the 27 late core port registers
here, 24 are ``u_intake.input_data`` bits 87 to 110 in the rows above the
top macro row, at +35.5 to +37.6 ps from the mean. They are inside the
port skew limit of 44.4 ps and over the tree stage's own mark, which is
10 ps inside it. The other three, ``u_coalesce.main_entry[89]``,
``main_entry[183]`` and ``open_line[34]``, are over the limit at +50.8 to
+51.8 ps. They lie in the band, behind the gate copies
``u_coalesce.u_main_gate.u_cell_split7`` and ``u_open_gate.u_cell``, each
of which received one delay buffer of 25 ps, since their enables had 3.2
and 9.9 ps of slack against the 15 ps margin. The gate delay edit checks
the launch slack of the registers behind a gate but not their port skew.
In run shrink-fp-1, 143 core port registers were late, up to +62.1 ps.

4 Global route
==============

Global route ended with no overflow after 28 of its 30 extra iterations,
against 6 for the base (run grt-9)::

    M2              715384        376598           52.64%             0 /  0 /  0
    M3             1369078        670343           48.96%             0 /  0 /  0
    M4             1539498        647689           42.07%             0 /  0 /  0
    Total          7727414       2402762           31.09%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1642453 um

The congestion reports of iterations 5, 10, 15, 20 and 25 listed 80, 25,
19, 15 and 18 overflowed gcells. Nearly all lay at the mouths of the channels between
the top macros, where they meet the band (y 152.8 to 158.5 um), most of
them in the channel west of ``u_rob_hi_2`` (x 148.2 to 165.9 um) and the
rest west of ``u_rob_hi_1``, ``u_rob_hi_0`` and ``u_rob_hi_3``. A few lay at
the bottom row's mouths. Two neighbouring gcells beside the east edge of
``u_rob_hi_1`` read 190 to 195 over a capacity of 24 in every report from
iteration 5 on::

    srcs: ... net:clknet_0_u_prefetch.g_job[9].entry_clk_split2 net:clknet_0_u_prefetch.g_job[5].entry_clk_split2 ...
    comment: capacity:24 usage:219 overflow:195
    bbox = (150.4800, 153.3300) - (151.0500, 153.9000) on Layer -

The run is compared with run shrink-fp-1 and the base in the following
table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (grt-9)
     - shrink-fp-1
     - shrink-fp-2
   * - Tree stage setup, hold at FF
     - -18.5 ps, -25.1 ps
     - -14.7 ps, -51.9 ps
     - met, -29.8 ps
   * - Core port registers late, over the limit
     - 0, 0
     - 143, not recorded
     - 27, 3
   * - Global route overflow, extra iterations
     - 0, 6
     - 7, 30
     - 0, 28
   * - Wire length
     - 1,470,657 um
     - 1,621,610 um
     - 1,642,453 um
   * - M2 demand over its derated capacity
     - 43.06%
     - not recorded
     - 52.64%

5 Cause
=======

A query on the tree stage's database counted the cells by region. The
rows above the top macro row held 866 flops of ``u_prefetch.g_job`` and 504
of ``u_intake``, the descriptor registers and the intake's entries. The
channels between the top macros held another 436 job flops and 93 gate
copies of ``u_prefetch.g_job``. The base keeps this logic in its 29 um of
rows above the top row, and in the shrunk revision's 9.63 um it spills into
the channels. Each job's gate is split into copies placed at the centre of
their registers. Of the 155 copies of the job gates, 124 stand between the
top row's lower and upper edges (y 166 to 176 um in the channels west of
``u_rob_hi_1``, ``u_rob_hi_2`` and ``u_rob_hi_3``, and 31 beside the east
end of the row), and every one of them has registers on both sides of the
macro row, from y 124 to 209 um. The gate copies and their clock nets,
routed at twice the width and spacing, then meet the read data of the top
banks at the channel mouths.

The fix taken into run shrink-fp-3 keeps this logic in the band. The
shrunk floorplan adds soft blockages over the rows above the top macro
row and over the four channels between the top macros, so that global
placement leaves them free while repair and hold buffers can still be
placed there. The north pins then reach the band over the macros on M5
to M7.

6 Not run
=========

The global route's repair did not run, so there are no setup, hold or
slew figures at the global-route estimate, no ``5_1_grt.odb`` and no
guides. The three port registers over the skew limit are left to the
ECO's chain trim, which shortens a gate's chain only while the enable
keeps 25 ps of slack, so it may not take them back. No detailed route,
extraction or sign-off has run on this layout.
