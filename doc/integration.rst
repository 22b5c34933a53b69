=============================
Cosenza-DTE Integration Notes
=============================

Cosenza-DTE is delivered as a hard block, top module ``dte``, in two revisions with the same netlist.
The base revision signs off as ``dte`` at 44% utilization. The second revision, ``dte_shrink``, cedes a
strip of the north edge to the send engine and signs off at 48% against the same limits. Each revision
is handed over with its GDS, abstract (LEF), timing models (Liberty), netlist, parasitics (SPEF),
constraints (SDC) and pin file, and the pin comparison between the two is attached to the release.

The ports and their rules are given in the Cosenza-DTE Interface Specification, and the floorplan in
the Cosenza-DTE Specification, section 9. Every figure below names its run. The present layouts are
of the RTL of commit 2feab6e: the base's routed layout of runs route-22 and route-26 after its
threshold swaps (signed off in run signoff-b26, views of run views-26) and the second revision's of run
shrink-route-24, before the swap stage (signed off in run signoff-s24, views of run views-s24). Sections 2.2 and 8.2 give their figures. The other tables name runs views-20 and
views-check-20, of the base layout of the RTL of commit f229867 (run route-20), and views-s21 and
views-check-s21, of that RTL's second revision (run shrink-route-21), and were not measured again on
the present layouts. The figures that name run views-b4 come from an earlier layout (that of runs
route-4 and signoff-w6).


1 Instances
-----------

The NIC holds two instances, one for each 400G port. They share no signal, and each has a separate AHB
select. Both instances are placed in R0, because the pin sides follow the data flow (host on the west,
packet builder on the east, send engine on the north) and the reserved M7 tracks are counted from the
die's west edge. A mirrored placement would move a pin side and is not supported. The x origin of each
instance must lie on the parent's M7 track grid (section 4.2).

Both revisions carry the cell name ``dte`` in every view, so a parent uses the views of one revision
only.


2 Clocks
--------

2.1 Clocks and modes
~~~~~~~~~~~~~~~~~~~~

The clocks are given in the following table. The two instances may share both clocks.

==============  =========================  =========================  ==========================
Clock           ``func``                   ``shift``                  Source
==============  =========================  =========================  ==========================
``core_clk``    1.125 GHz (888.8 ps)       200 MHz                    Host-side clock of the NIC
``fabric_clk``  500 MHz (2.0 ns)           200 MHz                    Control fabric clock
==============  =========================  =========================  ==========================

The clocks are asynchronous to each other, and no phase or frequency relation between them is needed.
All crossings are inside the block.

2.2 Latency
~~~~~~~~~~~

The external delays of the port budgets are taken against the mean clock arrival at the block's
registers. The handed-off SDC names the register nearest that mean at every corner as the reference
pin of each port delay. The mean arrival in ``func`` is given in the following table, measured from
the clock pin with the SDC's driving cell and the layout's extracted wires (runs views-22 and
views-s24; run views-26 reads the same base figures and reference registers after the swaps).

==============  ============  ==========  ==========  ==========  =================================================
Clock           Revision      SS          TT          FF          Reference register
==============  ============  ==========  ==========  ==========  =================================================
``core_clk``    dte           493.1 ps    370.2 ps    300.1 ps    ``u_packer.g_fifo[3].data_q[219]``
``core_clk``    dte_shrink    482.5 ps    361.1 ps    291.7 ps    ``u_coalesce.stage_line_low[0][46]``
``fabric_clk``  dte           276.8 ps    212.5 ps    176.8 ps    ``u_ahb.misaligned_seen[4]``
``fabric_clk``  dte_shrink    291.8 ps    225.0 ps    188.1 ps    ``u_status_handshake.destination_data[22]``
==============  ============  ==========  ==========  ==========  =================================================

The parent's clock tree must balance the neighbours' registers against the block's clock pin plus
this latency, not against the pin alone. Each Liberty model also gives the clock pin's shortest and
longest insertion delay over all the block's registers (``min_clock_tree_path`` and
``max_clock_tree_path``), which is listed in section 8.3.


3 Resets
--------

3.1 Core reset and the host port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` resets the block's side of the request and completion ports, including its credit
state, and abandons all reads in flight. The host side must be reset with it, by the rules of the
Cosenza-DTE Interface Specification, section 7.2. The simplest arrangement drives the host-side port
logic from the same reset as ``core_rst_n``, so that it never leaves reset after the block, and starts
its request credit grants from the first ``cpl_credit`` pulse that it counts. A completion of the old
epoch that reaches the block after the reset ends is taken as stray, or corrupts a job when its tag
has been allocated again.

A core reset also abandons all jobs. The send engine must resubmit, or report as failed, each job
whose last beat the packet builder has not seen, and the packet builder must discard a partial job.
The simplest arrangement resets the send engine, the packet builder and the block's core domain
together.

3.2 Fabric reset
~~~~~~~~~~~~~~~~

``fabric_rst_n`` resets the register slave. Its minimum length is given in the Cosenza-DTE
Specification, section 8.6. Core traffic carries on through it, but ``LIMIT_TAGS`` and ``LIMIT_LINES``
return to their reset values in the core shortly after it ends, so software must write them again when
it uses other values.

3.3 Both resets
~~~~~~~~~~~~~~~

The two resets may come from different sources and in any order. Both are asserted asynchronously and
released through synchronizers inside the block, so the parent needs no release timing at the pins.
Inside the block each reset input is bounded to one period of its own clock by a maximum delay that
ignores clock latency. A Liberty model cannot carry that bound, so the models give the reset inputs'
recovery and removal arcs instead. Both resets are held inactive in ``shift``.


4 Pins and routing
------------------

4.1 Pin sides and layers
~~~~~~~~~~~~~~~~~~~~~~~~

The pins are placed by interface as given in the following table. The counts are those of the
pin file of run views-20.

=====  =========================================  ======  ==========  ===================================
Edge   Interfaces                                 Pins    Layers      Position
=====  =========================================  ======  ==========  ===================================
West   completion (522), request (76)             598     M4, M6      Beside the logic band, below the
                                                                      ceded strip and its 8 um margin
East   stream                                     538     M4, M6      Beside the logic band
North  descriptor (130), AHB (86)                 216     M5          Moves with the north edge
South  clocks, resets, ``scan_en``, scan ports    109     M5          Macro channel nearest the middle
=====  =========================================  ======  ==========  ===================================

The order and spans of the pins are given in the Cosenza-DTE Specification, section 9.4. Each port is
registered next to its pin inside the block. The neighbours' registers should be placed near the
matching edge, because the external delays of the port budgets (Cosenza-DTE Specification, section
10.2) include the parent's wires.

4.2 Pin file
~~~~~~~~~~~~

The pin file holds one line for each signal pin, sorted by name, with the columns given in the
following table. Its first lines are comments that start with ``#`` and give the die. Supply pins are
not listed, because they are the mesh of section 5.1. The pin comparison between the revisions is made
from the two pin files.

===========  ==================================================================
Column       Content
===========  ==================================================================
name         Port name, with the bit in brackets (``cpl_data[17]``)
direction    ``input`` or ``output``
edge         ``west``, ``east``, ``north`` or ``south``, the die edge that the pin touches
layer        Metal layer of the pin shape
x0 y0 x1 y1  Pin rectangle in um from the die's lower left corner
===========  ==================================================================

4.3 Reserved M7 tracks
~~~~~~~~~~~~~~~~~~~~~~

Every third M7 track across the whole outline is left free for the MAC receive buses that cross the
block. M7 is vertical with a pitch of 0.064 um and its first track 0.016 um from the die's west edge.
Tracks 0, 3, 6 and so on are reserved, 0.192 um apart, which gives 1,674 tracks on the die of
321.408 um. The abstract leaves these tracks free over the full height of the block, in both revisions.
Its M7 obstruction is cut into 1,674 strips, one between each pair of reserved tracks, each reaching to
within the M7 minimum spacing of the reserved track's wire, so that a parent wire on a reserved track
keeps its spacing to the block's own M7 wires.

The instance's x origin must be a multiple of 0.064 um so that the reserved tracks fall on the
parent's M7 grid. The origin modulo 0.192 um decides which third of the parent's tracks the buses
use. The buses pass over the block's M6 signal wires and under its M8 supply mesh. The block's
parasitics do not include them, so the parent's extraction and noise analysis must cover that
coupling.

4.4 Upper layers
~~~~~~~~~~~~~~~~

The block routes signals on M1 to M7. M8 and M9 carry only its supply mesh, and the parent routes no
signal over the block on them. The abstract obstructs M1 to M6, M8 and M9 over the whole die, and the
supply pins on M8 and M9 lie inside that obstruction.


5 Power
-------

5.1 Supply pins and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply, ``VDD`` and ``VSS``, with no power gating. The supply pins are the M8 and M9
mesh of the block (Cosenza-DTE Specification, section 9.6), given in the following table from the
abstract of run views-20. M9 straps run north-south and M8 straps east-west, with centres from the
first to the last given in um from the die's lower left corner.

=====  =====  ======  ========  =========  ===================
Net    Layer  Straps  Width     Length     Centres
=====  =====  ======  ========  =========  ===================
VDD    M9     29      1.6 um    228.3 um   x 8.48 to 310.88
VSS    M9     30      1.6 um    228.2 um   x 3.08 to 316.28
VDD    M8     21      1.6 um    319.2 um   y 12.585 to 228.585
VSS    M8     21      1.6 um    319.2 um   y 7.185 to 223.185
=====  =====  ======  ========  =========  ===================

The parent's grid feeds the block on its M9 straps. Every M9 strap of both nets must be fed, and
sign-off's figure below assumes that each strap is held at the parent's voltage along its whole
length.

5.2 IR drop share
~~~~~~~~~~~~~~~~~

The static IR drop limit is 2% per rail for the chip, and the parent's drop adds to the block's. The
block's own drop is at most 1.65% (11.6 mV at TT, 0.70 V), 1.61% on VDD and 1.65% on VSS, fed on
every M9 strap, with the macro power that sign-off adds (run signoff-b22). That is each macro's own
power at full rate plus the figure of the Cosenza-DTE Specification, section 9.6, so the analysis is
stricter than that section's 41 mW. The second revision's drop is 1.66% on VDD (11.6 mV) and 1.53%
on VSS (run signoff-s24). The block therefore takes 1.7% of the limit (11.9 mV) in either revision,
and the parent's grid must hold the drop from its supply to every M9 strap of the block within the
remaining 0.3% (2.1 mV). A parent that feeds the straps at a few points only adds the drop along the
straps to the block's share, so it must then analyse the block's mesh together with its own grid.


6 Scan
------

The block has 52 scan inputs and 52 scan outputs on the south edge, and every one carries a chain.
Chains 0 to 49 are clocked by ``core_clk`` and chains 50 and 51 by ``fabric_clk``, each with at most
500 flops. The chain list delivered with the netlist gives the flops of each chain. Each scan port has
one ``BUFx2`` inside the block, and ``scan_en`` a ``BUFx12`` at the root of its buffer tree. The tester
drives both clock ports at 200 MHz in ``shift``, with ``scan_en`` high and both resets held high.
``scan_en`` also opens all clock gates, so the parent must hold it low in functional operation.
Capture uses the functional paths with ``scan_en`` low.

``scan_en`` is lowered between the last shift edge and the capture edge and raised again after the
capture edge. The ``shift`` SDC times it against each clock with 0 to 2.0 ns outside the block from the
mean clock arrival, which is the same in both modes (section 2.2). Each change must therefore reach the
pin no earlier than that arrival after a rising edge at the clock pin and no later than 2.0 ns after
it, for both clocks. An earlier change can reach some scan flops before their clock edge, and a later
one can miss the next edge. With both clock pins rising together, the window after the rising edge is
given in the following table, from the mean arrivals of run views-20. It opens at the ``core_clk``
arrival and closes 2.0 ns after the ``fabric_clk`` arrival.

======  ==========  ===========
Corner  Opens       Closes
======  ==========  ===========
SS      498.3 ps    2,277.8 ps
TT      374.6 ps    2,213.4 ps
FF      303.8 ps    2,177.7 ps
======  ==========  ===========

A tester that changes ``scan_en`` between 498.3 ps and 2,177.7 ps after the rising edge meets the
window at every corner.


7 Second revision
-----------------

The second revision keeps the netlist, the macro positions and all pins on the south, east and west
edges. Its outline is shorter by the strip depth S, which is one twelfth of the core height rounded up
to the 0.27 um row grid and then to whole rows that reach 48%. With the outline fixed at RTL freeze (core
319.248 x 228.150 um, 845 rows), S is 72 rows or 19.44 um, and the core of 773 rows takes the first
revision's 43.96% to 48.01% (section 12.7 of the specification). The north pins move down
by S with their order and spacing kept. The send engine takes the strip. The reserved M7 tracks keep
their x positions. Cell placement, the clock tree and routing are new, so the second revision has
separate timing models and parasitics, and its interface timing is the same against the same limits.
Its views are built by the same recipe as the base revision's (section 8.1) and have not been built
yet.
The release carries the pin comparison of the two revisions' final layouts, which lists every pin of
both with its edge, layer and coordinates, and the macro places (Cosenza-DTE Specification, section
9.8.7).


8 Hand-off views
----------------

8.1 Contents
~~~~~~~~~~~~

The views delivered for each revision are listed in the following table, with NAME the revision
(``dte`` or ``dte_shrink``). They are built by ``make views`` from the revision's final database and
checked by ``make views-check``.

=================  ======================  ====================================================================
View               File                    Content
=================  ======================  ====================================================================
GDS                NAME.gds                Layout with the kit's cells and macros
Netlist            NAME.v                  Verilog netlist after scan insertion, with the clock tree and repair
Abstract           NAME.lef                Pins, supply mesh and obstructions, reserved M7 tracks left free
Timing models      NAME_ss_late.lib,       Late and early Liberty at SS, TT and FF in ``func``
                   NAME_ss_early.lib
                   and so on
Parasitics         NAME_ss.spef and so on  Extracted wires of the routed block at SS, TT and FF
Constraints        NAME_func.sdc,          The block's SDC of each mode, standing alone
                   NAME_shift.sdc
Pin file           NAME.pins               Name, direction, edge, layer and rectangle of every signal pin
Checksums          NAME.sha256             SHA-256 of each file above
=================  ======================  ====================================================================

The make variables that select a revision are given in the following table. The defaults build the
base revision from the layout that sign-off reads. The second revision's views are built with
``make views views-check REVISION=dte_shrink REVISION_RESULTS=`` and the folder of its final results.

====================  ==============================================================
Variable              Meaning
====================  ==============================================================
``REVISION``          Name of the revision, used for the folder and the file names
``REVISION_RESULTS``  Folder with the revision's ``6_final.gds`` and ``6_final.v``
``REVISION_ODB``      The revision's final database, by default ``6_final.odb`` there
====================  ==============================================================

The views are written to ``build/views/NAME/``, and the files of the checks to its ``work`` folder.

8.2 Constraints
~~~~~~~~~~~~~~~

The project's SDCs read the sign-off tool's procedures to find the register nearest the mean clock
arrival. The handed-off SDC of each mode is resolved from them in one OpenROAD session with the SS, TT
and FF corners and their parasitics loaded, and written by ``write_sdc``. It holds numbers only, names
its reference register directly, and has no ``source`` line and no path. ``make views-check`` fails if
it has either, and reads it back at each corner, one corner a session as sign-off reads the project's
SDC, and compares the slack at every port and at every register data pin with that of the project's
SDC. The handed-off SDC names one reference register of each clock for all corners, while sign-off
picks the register nearest the mean at each corner alone, so a port budget can move by the difference
of the two registers' clock arrivals at that corner. The check measures that offset for each clock,
early and late, and passes where every slack agrees to within the largest offset plus 0.1 ps. The
results of run views-check-26 on the base's views of its swapped layout (views-26) are given in the
following table.

=========  ======  ========  =================================  ====================  ======
Mode       Corner  Rows      Reference offset (core, fabric)    Largest difference    Result
=========  ======  ========  =================================  ====================  ======
``func``   SS      77,481    0.281 ps, 0.861 ps                 0.861 ps              pass
``func``   TT      77,481    1.391 ps, 0 ps                     1.392 ps              pass
``func``   FF      77,481    0.422 ps, 1.124 ps                 1.125 ps              pass
``shift``  SS      77,481    0.281 ps, 0.861 ps                 0.862 ps              pass
``shift``  TT      77,481    1.391 ps, 0 ps                     1.392 ps              pass
``shift``  FF      77,481    0.422 ps, 1.124 ps                 1.125 ps              pass
=========  ======  ========  =================================  ====================  ======

Every difference is the reference offset of its clock, so a parent that times the block with the
handed-off SDC sees the port budgets up to 1.392 ps later or earlier than sign-off, at TT. On the
views of the routed layout before the swaps (views-22) the offsets were up to 2.064 ps, at SS (run
views-check-24): the swaps moved a few clock arrivals and with them the register that sign-off takes
as nearest the mean.
The shrunk revision's SDCs (views-s24) pass in both modes at every corner, within 1.770, 0.316 and
0.179 ps at SS, TT and FF, where fabric_clk's reference offset is 1.769 ps at SS (run
views-check-s24).
The derates on the macros are written for the kit's library names (``fakeram7_64x256`` and
``fakeregfile_128x64``), so the parent must load the kit's macro Liberty files under those names to
reuse the SDC.

8.3 Timing models
~~~~~~~~~~~~~~~~~

Each corner has two Liberty models of the cell ``dte``, a late one for setup analysis and an early
one for hold analysis. Both are written in one OpenROAD session with only that corner's cell libraries
and parasitics loaded, from the ``func`` SDC without ``set_driving_cell``, so that no model takes
another corner's delays and no arc counts a port driver. The parent reads the two models of a corner
into that corner's late and early analysis, in OpenSTA as follows.

.. code-block:: tcl

    read_liberty -max dte_ss_late.lib
    read_liberty -min dte_ss_early.lib

The two models hold the same pins, input arcs and clock tree arcs and differ only in their
clock-to-output tables. A parent that reads the late model alone for both analyses reads up to
33.4 ps too much hold slack at the block's outputs at SS with 5 fF (``scan_out[22]``, run views-20).

The pins, the setup and hold arcs of the inputs and the clock tree arcs are written by
``write_timing_model``, which sets the SDC's port delays, loads and derates aside, so these arcs are
nominal timing at their corner. The parent applies its own OCV derates to the instance's arcs. A
derate of 5% there matches the block's own OCV on its port paths, which run between a pin and its port
register and contain no SRAM.

The clock-to-output tables are not those of ``write_timing_model``, because that command writes the
late arrival into one table for both analyses and applies the output load at the driving cell. Each
table holds instead the block's own arrival and slew at the port, the late figures in the late model
and the early ones in the early model. They are measured with the derates removed and an external load
of 0, 2, 4, 8, 16, 32 and 64 fF placed at the port in turn, so they contain the delay of the output's
last wire with the load behind it (31.3 ps to ``req_valid`` at SS with 5 fF in run views-b4, not
measured again on the present layout). The table axis is the total capacitance at the model's pin,
which is the pin's own capacitance (the block's wire and cell pins on that net) plus the external
load, and a load above 64 fF is extrapolated. The early arrival is shorter than the late one on the
same path, because early delays are computed with the smaller pin capacitances of the kit's cells.
In run views-b4, for example, the clock leaf net that reaches ``scan_out[35]`` loaded its buffer with
14.3 fF early and 19.8 fF late at SS (not measured again on the present layout). The block is closed
with the SDC's 5 fF at every output. At SS the slew at the port passes the 0.32 ns limit on 6 of the
1,388 output transitions at 32 fF and on 726 at 64 fF (run views-20).

Note that OpenSTA keeps a net's reduced parasitics when the load at an output port changes after
timing has started, so the new load is not seen. The recipe therefore reads the SPEF again for every
load, and a parent that varies ``set_load`` on the block's own netlist must do the same.

The arcs count from the clock pin, so they contain the block's clock latency, which makes the setup
arcs of the core inputs negative. The input arcs and the clock pins have no slew axis, so the models
hold for a clock slew at the pin like that of the block's sign-off. The clock tree insertion delays of
the models are given in the following table, from the rising edge at the clock pin (runs views-20 and
views-s21). The shrunk revision's fabric maximum is 118.3 ps above the base's at SS there. On the
present layouts its sign-off finds ``u_fabric_reset_sync.p1`` 118.2 ps after the fabric mean at SS,
an open item (run signoff-s24).

==============  ============  =======================  =======================  =======================
Clock           Revision      SS                       TT                       FF
==============  ============  =======================  =======================  =======================
``core_clk``    dte           399.7 to 542.2 ps        304.3 to 404.4 ps        249.4 to 330.2 ps
``core_clk``    dte_shrink    351.8 to 512.2 ps        270.5 to 384.7 ps        223.1 to 313.3 ps
``fabric_clk``  dte           230.9 to 326.5 ps        181.3 to 261.3 ps        153.6 to 224.6 ps
``fabric_clk``  dte_shrink    237.8 to 444.8 ps        188.2 to 372.0 ps        160.7 to 332.5 ps
==============  ============  =======================  =======================  =======================

8.4 Model check
~~~~~~~~~~~~~~~

``make views-check`` times the two models of each corner against the block's own timing at that
corner. The block is timed with its own netlist, its corner's SPEF and the handed-off ``func`` SDC,
with the derates, the uncertainty and the driving cells removed and every port delay set to zero
against its clock at the port. The models are timed in a wrapper that holds one instance of ``dte``,
read as in section 8.3, with the same constraints. Every output therefore carries the SDC's 5 fF,
which lies between two load points of the tables. The slack of every port, for a rising and a falling
transition, late and early, must agree within 5 ps, which is less than the 8 ps hold uncertainty. The
two reset inputs are left out for the reason of section 3.3. Seventeen inputs reach no cell
(``desc_data[127:112]`` and ``ahb_htrans[0]``, which the design ignores) and have no arc, and they are
listed apart. Sample rows of run views-check-20 are given in the following table: the slack of a
rising transition in ps, with the block's figure first and the models' second.

==================  ====================  =====================  =====================  =====================
Port                Check (rising)        SS                     TT                     FF
==================  ====================  =====================  =====================  =====================
``stream_valid``    Setup (late model)    255.224 / 255.300      419.092 / 419.096      511.693 / 511.716
``stream_valid``    Hold (early model)    612.030 / 611.949      454.643 / 454.642      365.614 / 365.592
``req_valid``       Setup (late model)    206.656 / 206.640      379.582 / 379.580      477.083 / 477.086
``req_valid``       Hold (early model)    662.115 / 662.087      494.840 / 494.844      400.929 / 400.926
``cpl_valid``       Setup                 1120.070 / 1120.070    1070.703 / 1070.703    1040.479 / 1040.479
``cpl_valid``       Hold                  -327.389 / -327.389    -249.532 / -249.532    -210.646 / -210.646
``ahb_hsel``        Setup                 1949.199 / 1949.199    1978.662 / 1978.662    1992.530 / 1992.530
``ahb_hsel``        Hold                  -143.455 / -143.455    -120.113 / -120.113    -110.123 / -110.123
==================  ====================  =====================  =====================  =====================

The hold slack of an input is negative here because the check sets every port delay to zero and the
block's clock latency is not taken off. The largest differences over the 1,440 compared ports are
given in the following table (run views-check-20). The input arcs agree within 0.001 ps, the last
digit of the slack tables, and the remaining differences are those of the linear interpolation
between two load points.

======  ============================  ============================  ======
Corner  Late (setup) arcs             Early (hold) arcs             Result
======  ============================  ============================  ======
SS      0.24 ps (``req_lines[1]``)    0.24 ps (``req_lines[1]``)    pass
TT      0.16 ps (``req_lines[1]``)    0.16 ps (``req_lines[1]``)    pass
FF      0.12 ps (``req_lines[1]``)    0.12 ps (``req_lines[1]``)    pass
======  ============================  ============================  ======

The shrunk revision's models agree within 0.24, 0.17 and 0.11 ps at SS, TT and FF, at ``req_addr[50]``
and ``req_addr[51]`` (run views-check-s21).

The check's selftest (``make views-selftest``) plants a late clock-to-output 20 ps longer at
``stream_valid`` and an early one 20 ps longer at ``desc_ready`` in copies of the SS models. It passes
only if each planted arc fails in its own analysis and not in the other, which also shows that each
model is read for its own analysis.

The check compares the models at the SDC's load only. Run by hand at SS with 12 fF at every output
instead, it passed within 0.31 ps, and with 4 fF, a load point of the tables, within 0.00 ps (run
views-b4, not measured again on the present layout). The other loads are not compared in
``make views-check``.

8.5 Parasitics
~~~~~~~~~~~~~~

Each corner's SPEF comes from its own extraction run, in its own session, with the kit's rules file
and the platform's via resistances. The ASAP7 kit ships one rules file with a single model, so every
run uses that model under its corner's name, and the three SPEF files hold the same resistances and
capacitances on every net. They differ in the date line of the header only. The corners' timing
differs through the cell libraries alone, and a parent that wants RC corners must scale the
parasitics itself. The SPEF has no wires of the parent, such as the buses on the reserved M7 tracks.
