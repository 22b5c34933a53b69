==================================================================
Runs route-20 and signoff-b20: the present RTL laid out and signed
==================================================================

1 Setup
=======

The RTL of commit f229867 (reads sent while tags are short) was laid out
from an empty build folder on a new machine: ``make grt`` at 8 threads,
then ``make route`` at 12 threads, ``make final``, and the whole sign-off
with ``--record`` beside ``make views``. The flow settings are those of
commit 838c717, which raised the repair margins to 20 ps for hold and 20%
for slew after signoff-b11 (hold -5.6 ps at FF, 37 slew pins up to 394 ps
against 320 ps), and takes no ECO round. The constraints and sign-off
configuration are those of commits 17eab8a to c58725a (``scan_en`` timed
in ``shift``, scan ports held to 355 ps in ``func``). The synthesis stamp
was rewritten once by commit 2eb9403, which narrowed its ``design.json``
input to the keys that synthesis reads; synthesis then ran again and gave
a byte-identical ``1_synth.odb``, so no later stage ran again. The picture
``runs/route-20.png`` is the final report's routing view, copied
unchanged.

2 Stages
========

The stages are given in the following table, with the previous RTL's
runs for comparison.

===============================  =========================  =========================
Figure                           grt-9, route-11            route-20
===============================  =========================  =========================
Synthesized cells                100,288                    100,507
Setup after detailed placement   not recorded here          -10.5 ps
Tree stage hold buffers          13,679                     22,742
Tree stage, setup SS, hold FF    -18.5 ps, -25.1 ps         met, -19.0 ps
Global route overflow            0                          0 (1,495,791 um)
After global route repair        -34.7 ps setup             -0.55 ps setup, hold met
Cells and std-cell area          131,480, 19,268 um2        141,645, 20,296 um2
Detailed route                   seven passes, 2 h 51 min   seven passes, 2 h 39 min
Violations after passes 0 to 3   36,635, 3,402, 1,725, 26   38,357, 3,714, 2,022, 37
Peak memory of the route         45.8 GB                    48.1 GB (3.3 GB in swap)
Wire, vias                       1,231,077 um, 1,275,308    1,237,575 um, 1,351,195
===============================  =========================  =========================

Synthesis to global route took 1 h 10 min (global route 35 min), the
route with fill 2 h 40 min, the final report 15 min. The route ended with
0 violations after its seventh pass. The larger hold margin doubled the
tree stage's hold buffers and raised the global-route utilization to
49.6%, and the global route still had no overflow.

3 Sign-off (signoff-b20)
========================

``signoff run signoff/dte.toml --record`` took 37 min and ends SIGNOFF
FAIL: 24 groups pass. Slack, routing and drc failed only on their pending
rows, under which nothing fails any more (the rows are removed), and
clocks fails. The main figures are given in the following table.

============  ================================================================
Group         Result
============  ================================================================
slack         setup +9.3 ps at SS (``u_tag_ring.later_tag[16]`` to
              ``u_tag_ring.head_list[1]``), +110.7 ps at TT, +166.6 ps at FF;
              hold +3.8 ps at SS, +3.9 ps at TT, +0.9 ps at FF; in ``shift``
              ``scan_en`` has +1,965 ps of setup at SS, and the mode's worst
              hold, +0.9 ps at FF, is on a scan path
routing       0 rule violations
drc           deck passes (258 rules on 159 of 792 windows)
electrical    0 pins over 0.32 ns, worst 306 ps at SS
ir            1.52% on VDD and VSS (10.7 mV at ``u_meta``)
clocks        port skew at SS in ``func``: 17 of 1,351 core port registers over
              44.4 ps, worst ``u_request.request_line[44]`` at 64.2 ps from the
              mean; 23 of 24,410 register clock pins over 60 ps at TT, worst
              ``u_rob.g_pool[2].data_q[109]/CLK`` at 74.5 ps
mutants       29 of 30, the survivor ``meta_ren`` stuck at 1; the new draw of
              function-20 is caught by the ``bank_aim`` run of 6f76478
gatesim       24 of 24; coverage 100% of lines and branches
============  ================================================================

The figures stand in ``runs/signoff.csv``. Power reads 148.95 mW and the
standard-cell area 20,038 um2.

4 Not met and not run
=====================

Port skew at SS and the clock pin slew at TT fail (pending row
``dte:clocks``). The tree stage's port alignment and clock net splits
work on the placement estimate, and the extracted wires exceed it; no ECO
round is made for them, because the previous layout's rounds, which
repeated those edits on extracted wires, cost setup, hold and routing
violations (runs eco-14 to eco-19). Hold at FF is met by 0.9 ps.

The shrunk revision was not laid out on this RTL.
