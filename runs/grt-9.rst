======================================================================
Runs synth-8 to grt-9: the new RTL and flow from an empty build folder
======================================================================

``make grt`` in a fresh clone of commit 8f7a99b with an empty build
folder: the RTL of commit a67d4f7 (the packer's fill level copied for
each rotator slice) and the flow changes of runs place-8 to grt-8 (scan
enable tree, ``scan_en`` free in the flow's SDC, a buffer at each clock
port, the clock rule, pin-access layer adjustments and the channel-mouth
blockages), 8 threads, beside CI run ci-10 and the route of run route-7.
It took 1 h 18 min 24 s, at a peak of 4.6 GB. The runs are named synth-8
(synthesis and floorplan), place-9, cts-9 and grt-9.

Result
======

The stage times were 2 min 40 s for synthesis, 2 min 03 s for the
floorplan, 11 min 47 s for global placement, 7 min 32 s for resizing and
detailed placement, 19 min 47 s for the tree stage and 32 min 56 s for
global route. The following table compares the stages with the runs of
the RTL of commit eb83071 (place-7 to grt-7), at the flow's own
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-7 to grt-7
     - synth-8 to grt-9
   * - Synthesized cells
     - 100,118
     - 100,288
   * - Setup after global placement
     - -3.65 ps
     - -18.4 ps
   * - Tree stage after repair, setup and hold (FF)
     - -5.4 ps, met
     - -18.5 ps, -25.1 ps (13,679 hold buffers)
   * - Global route overflow
     - 0 after 7 extra passes
     - 0 after 6 extra passes, M2 at 43% of its capacity
   * - Setup after global route repair
     - -4.68 ps
     - -34.7 ps, TNS -207.8 ps
   * - Hold after global route repair
     - met
     - -4.4 ps at an SI pin
   * - Slew over 0.32 ns at SS (``scan_en`` free)
     - 107 pins
     - none
   * - Cells and area after global route
     - not recorded here
     - 131,480, 19,268 um2

A probe on the grt-9 database (global-route parasitics, slow corner)
lists the five worst setup endpoints as the enables of the clock-gate
copies ``u_rob.u_dq_gate.u_cell_split9``, ``split19``, ``split20``,
``split17`` and ``split21`` (-34.7 to -21.1 ps); the packer's rotators are
no longer among them. Why the tree stage's gate delay edit left these
enables short was not read.

A later probe on the same database read the worst path in full. It
starts at ``u_rob.lookup_tag[2]``, whose clock comes through the completion
gate copy ``u_rob.u_cpl_gate.u_cell_split10`` and arrives at 619.3 ps,
and ends at the enable of ``u_rob.u_dq_gate.u_cell_split9``, whose clock
pin hangs on a leaf buffer of the ungated tree and is reached at 330.1 ps.
The launching register is clocked 289 ps after that clock pin, and the
12 gates of the enable logic take 594 ps. The tree stage's gate delay edit
had left ``u_cell_split9`` without buffers, since its enable had at least
15 ps of slack on the placement estimate; the global route estimate took
at least 50 ps of that. The ECO repeats the edit on extracted wires, which
has not run on this layout.

Not run
=======

No detailed route, extraction or sign-off of this layout has run. The
clock check and the scan enable slews at typical were not read on it.
