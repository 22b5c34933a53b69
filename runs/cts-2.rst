===============================================
Run cts-2: clock tree on the place-4 netlist
===============================================

1 Setup
=======

The placement of run place-4 (commit ede7b5a) went through the ORFS ``cts``
target with the hooks of commit ac91bba: each macro clock on its own BUFx12 on
the register tree, the SDC sourced again after the tree, then repair at the
slow and fast corners with a 10 ps hold margin, 8 threads. The run was stopped
during the hold pass, so the figures below are the repair's own lines and no
database was kept.

2 Results
=========

Report lines (``4_1_cts`` log)::

    [INFO RSZ-0094] Found 718 endpoints with setup violations.
        final | ... |  -99.449 |  -3129.7 | ... | u_rob.u_cpl_gate.u_cell/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 18366 endpoints with hold violations.
        final | 2 | 23516 | ... | -175.551 | -68996.688 | u_dq_lo.u_macro/wd_in[104]
    [INFO RSZ-0032] Inserted 23516 hold buffers.

3 Diagnosis
===========

Setup after the tree is limited by clock-gate enables (the completion
register's gate), whose check moves with the gated branch's latency. Hold is
worst at the displacement-queue macro's write data: the macro's clock branch
arrives far later than the clock of the register that drives its pins, so
hold repair fills the path with buffers (23,516 in all) and still misses by
175.6 ps. The macro clock branches must be balanced against the registers
that feed them before hold repair is run again.

4 Not checked
=============

Skew, insertion delay and clock-pin slew were not measured on this tree;
global and detailed route were not run.
