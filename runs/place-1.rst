================================
Run place-1: first placed timing
================================

1 Setup
=======

RTL at commit a83c63a, flow of commit 02a71d5 (``make place``, then the ORFS
``place`` target through detailed placement), 8 threads. The outline came from
the synthesized area at 44%: core 315.1 x 225.2 um.

2 Results
=========

Timing is at the SS corner with placement parasitics, scan flops, 5% OCV and
the uncertainty of the specification.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS (ps)
     - TNS (ns)
     - Hold WNS, FF (ps)
     - Utilization
   * - Global placement
     - -287.9
     - -464.2
     - not run
     - 44.67%
   * - Detailed placement (after repair_design)
     - -282.5
     - -437.1
     - -14.1
     - 45%

Worst paths, grouped by start and end unit (``find_timing_paths``, 4,508
endpoints worse than -44 ps)::

    u_tag_ring -> u_rob_lo_2  n=264  worst=-287.9  ring_used[3] -> u_rob_lo_2.u_macro/wd_in[194]
    u_tag_ring -> u_rob       n=504  worst=-249.2  ring_used[3] -> u_rob.forward_data[168]
    u_coalesce -> u_coalesce  n=45   worst=-204.2  job_remaining[24] -> job_remaining[20]
    u_tag_ring -> u_tag_ring  n=1576 worst=-168.0  ring_used[3] -> outstanding[84]
    u_counters -> u_counters  n=8    worst=-160.7  beat_count[0] -> beat_count[31]
    u_packer -> u_packer      n=17   worst=-151.8  job_count[0] -> job_count[4]
    u_rob -> u_dq_hi          n=8    worst=-118.1  lookup_tag[0] -> u_dq_hi.u_macro/addr_in[0]

Hold buffers at the macro inputs were counted apart from the placed cells:
at the fast corner with ideal clocks the worst macro input missed hold by
14.3 ps, which at about 10 ps a BUFx2 asks for 13 buffers, so about 100,871
cells with them. The plan's worst case of five buffers on each of the 2,784
macro inputs would give about 114,800. The clock tree decides the real figure
(run cts-1 inserted 19,520 hold buffers in all).

3 Diagnosis
===========

The worst path ran from the ring's occupancy through ten levels of pass and
write decision into the select of the 512-bit bank write mux, then across the
core to the macro pins. The late decision fanned out to every data bit. The
counter and job-count paths were 32-bit carries mapped by Yosys without ABC.

4 Fix
=====

Commit 43ada33 drives every bank and displacement-queue pin from a flip-flop,
makes the 512-bit selects depend only on registered state (the late pass is a
one-bit enable), removes ``ring_used`` from the ring's per-tag update, registers
the free-tag tests and the job FIFO head, and splits the counters and job counts
into halves with a registered carry. Run place-2 measures the result.

5 Not checked
=============

No clock tree, routing or hold repair was run on this netlist. The scan ports
failed the floorplan check (37 chains of up to 601 flops on 40 ports), which
led to 52 ports in commit 9eb65fc.
