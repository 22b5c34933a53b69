====================================================
Run place-2: placed timing after the RTL timing pass
====================================================

1 Setup
=======

RTL at commit 43ada33, flow of commit 02a71d5 with the 52-chain stitch, ORFS
``place`` through detailed placement, 8 threads. Figures at the SS corner with
placement parasitics, scan flops, clock gates, 5% OCV and the specification's
uncertainty, ideal clocks.

2 Results
=========

The table compares this run with place-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1 (a83c63a)
     - place-2 (43ada33)
   * - core_clk WNS after detailed placement
     - -282.5 ps
     - -48.4 ps
   * - core_clk TNS
     - -437.1 ns
     - -6.68 ns
   * - Failing endpoints
     - 4,508 worse than -44 ps
     - 273 below zero
   * - Synthesized cells (flip-flops)
     - 96,741 (21,923)
     - 105,415 (24,273)
   * - Placed cells, taps apart (taps)
     - 100,858 (8,769)
     - 107,996 (8,889)
   * - SLVT share of placed cells
     - 3.3%
     - 3.1%
   * - Utilization
     - 44.67%
     - 44.30%
   * - Die
     - 317.4 x 227.3 um
     - 322.9 x 231.4 um

The floorplan check (``make check-floorplan``) passes every target on this
database, including 52 chains of at most 480 flops, one domain each.

Remaining groups (``find_timing_paths`` on ``3_place.odb``)::

    u_tag_ring -> u_rob     n=240  worst=-48.4  head_valid[0] -> u_rob.write_data_q[49]
    u_rob -> u_rob          n=25   worst=-21.5  lookup_tag[1] -> u_rob.forward_data[402]
    u_packer -> u_packer    n=7    worst=-12.6  fifo_rptr[1] -> u_packer.pass_data[484]
    u_coalesce -> u_coalesce n=1   worst=-4.1   head_pair[1] -> job_remaining[25]

3 Diagnosis
===========

The pass of commit 43ada33 removed the late pass decision from the 512-bit
selects, which took 234 ps off the worst path. What is left are the selects
themselves: the write choice still decodes the ring's head flags before it
fans out to 512 bits, the forward select decodes the completion-register tag,
and the packer FIFO reads through an 8:1 mux from its pointer. The worst slack
is 4.4 ps short of the placed target of -44 ps (5% of the period).

4 Not checked
=============

No clock tree, routing or hold repair was run on this netlist. Hold at the
fast corner was not measured here.
