=================================================================
Run eco-6: ECO repair of the route-3 layout, late register moved
=================================================================

``make`` of the ECO variant's global route result at commit e2b3ad4 on
the routed base layout of runs route-3 and final-3 (RTL of commit
eb83071), 8 threads, 12 minutes; its detailed route, fill, final report
and sign-off follow in the same ``make signoff`` (run signoff-w6).

Diagnosis
=========

Run eco-5 (the ECO of commit 2379462 on the same layout) left two
misses of run signoff-w5 in place on its own estimate:

- ``u_fabric_reset_sync.p1``, 119.2 ps after the fabric clock's mean,
  behind no gate, was listed and not moved. A probe on the route-3
  database read the cause: the fabric reset synchronizer's flops sit at
  the south edge (p1 at x 161.9, y 11.1 um, beside the scan input of its
  chain), 200 um from every other fabric register (all 295 at y 160 um
  or more), and p1 is clocked through a split clone on a long net
  (165.6 ps at ``cts_clock_clone_130/A``) and a long-wire buffer
  (``wire21785``) that drives only it. With no gate delay chain to
  shorten, no edit of the ECO applied.
- 45 slew violations were still counted after the repair. The probe
  listed the route-3 violators with ``scan_en`` free: 135 pins on 17
  nets, the worst the scan enable leaves (``scan_en_leaf_net_743``, a
  BUFx4 to 24 SE pins, 525.7 ps) and two repair buffers of the split
  clock gates' test enables (``net22043``, 61 loads; ``net22028``, 55).
  The ECO's slew repair buffered 17 nets, then could not buffer one
  (RSZ-0075, ``makeBufferedNet failed``), and the rest stood.

Fix (commit e2b3ad4)
====================

A new file, ``flow/eco_edits.tcl``, read by the ECO alone so that the
routed base layout is not rebuilt:

- ``move_late_port_registers``: a port register later than the limit
  less the margin, behind no gate, moves beside the driver of the nearest
  register clock net whose loads all lie within that band of the mean,
  behind no gate; its clock pin joins that net, and a buffer left with no
  load is removed. The moved cell's nets get the edited nets' wire load.
- ``split_slow_signal_nets``: after the first slew and setup repair, a
  scan enable net with a pin over 280 ps at SS (``DTE_ECO_SIGNAL_SLEW``)
  whose driver is a buffer gets a clone of that buffer, placed at the
  centre of the farther half of the loads, which takes them; two rounds,
  each on the wire loads of the one before. Slow nets off the scan
  enable tree are listed and left to the repair.

A first start stopped after 7 minutes (STA-2204: the fanout of
``scan_en`` names the port, which is on no net); fixed before the run
that counts, by a probe on the route-3 database that split 8 nets there.

Result
======

The stage's summary lines (``6_0_eco.rpt``), timing as the repair read
it (extracted wires on the untouched nets, a wire load without
resistance on the edited ones)::

    routed     slow  setup wns     -50.6 ps  tns       -347.3 ps
    routed     fast  hold  wns      -1.4 ps  tns         -2.4 ps
    routed     slew violations 135, capacitance violations 0
    setup-1    slow  hold  wns     -44.2 ps  tns      -1448.6 ps
    setup-1    fast  hold  wns     -34.2 ps  tns      -5421.4 ps
    setup-1    slew violations 51, capacitance violations 0
    annotated  slew violations 50, capacitance violations 1
    split      slew violations 5, capacitance violations 1
    repaired   slow  setup wns       0.0 ps  tns          0.0 ps
    repaired   slow  hold  wns       0.0 ps  tns          0.0 ps
    repaired   fast  setup wns       0.0 ps  tns          0.0 ps
    repaired   fast  hold  wns       0.0 ps  tns          0.0 ps
    repaired   slew violations 0, capacitance violations 0
    3056 nets with new, moved or resized pins, 134894 instances
    62 clock buffers inserted, 0 chain buffers removed, 3 scan enable buffers cloned, 1 port registers moved
    port moved   u_fabric_reset_sync.p1$_DFF_P_/CLK                +119.2 ps from the mean, 151 um to cts_clock_clone_net_95 (loads within the limit), wire21785 removed
    scan split   net22043                                         31 of 61 loads
    scan split   scan_en_leaf_net_12                              12 of 24 loads
    scan split   net22028                                         28 of 55 loads
    scan round 1: 3 nets
    scan round 2: 0 nets

Against run eco-5: the same 62 clock edits (38 port registers moved
earlier, 21 clock nets split, 3 gate delays) and 1,039 hold buffers for
1,218 endpoints; slew violations 45 there, 0 here. The annotated count
rose from 45 to 50 and one capacitance violation appeared because the
moved register's nets, now timed with a wire load from the new place,
include its data input from ``hold27298`` (an HB4 delay cell) at the
south edge; the second slew repair buffered it (3 buffers on 2 nets).

Not read: the moved register's paths one by one, and the clock arrival
it now has. The extracted layout of the detailed route decides both.

The far-half centre of ``split_slow_signal_nets`` repeats six lines of
``split_slow_nets`` in ``flow/clock_edits.tcl``. They are not folded into
one procedure there, since a change to that file reruns the tree stage
and every stage after it.
