==================================================================
Run eco-11: ECO repair of the routed base layout of route-11
==================================================================

1 Setup
=======

``make build/flow/results/asap7/dte/eco/5_1_grt.odb`` at commit e2c8604,
at 8 threads, on the final layout of runs route-11 and final-11, beside
the base's sign-off of run signoff-b11. The ECO reads the routed database
and the flow's SPEF at each corner, which is sign-off's extraction byte for
byte (route-11, section 3). It took 9 min 59 s at 5.2 GB.

2 Edits and repair
==================

The ECO's own edits, from its log::

    eco: 74 clock buffers inserted, 0 chain buffers removed
    net split    clknet_0_u_request.request_clk_split2    3 of 5 loads  worst slew  120.8 ps
    net split    clknet_1_1__leaf_u_rob.dq_clk_split9     6 of 11 loads  worst slew   86.6 ps
    net split    cts_clock_clone_net_78                   2 of 3 loads  worst slew   85.1 ps
    eco: 1594 nets with new, moved or resized pins
    eco: wires of 822 signal nets removed (held route), guides kept

The 74 clock buffers go ahead of port registers whose clocks arrive 34.5
to 47.5 ps before the mean at the ECO's reading. The log's listing, in
which two lines run together, names 37 ``u_rob.cpl_data_q`` bits, 23
``u_request.request_line`` bits and 2 ``u_rob.lookup_tag`` bits. Twelve
clock nets with edges over 55 ps were split. The timing summaries of the
log at each step, both corners together, are given in the following table.

==========  ===========  ==========  ===========  ==========  ====
Step        SS setup     SS hold     FF setup     FF hold     Slew
==========  ===========  ==========  ===========  ==========  ====
routed      met          met         met          -5.6 ps     73
setup-1     met          -23.7 ps    met          -23.1 ps    31
annotated   met          -28.0 ps    met          -13.4 ps    21
repaired    met          met         met          met         21
==========  ===========  ==========  ===========  ==========  ====

The clock buffers ahead of the port registers cost hold, which the hold
repair restores with 683 buffers. The slew column counts pins at both
corners. The repair found 13 nets with slew violations on its estimate
and 21 pins are left over 0.32 ns on the edited nets' wire loads.

3 Held route (eco-route-11)
==========================

``make build/flow/results/asap7/dte/eco/5_route.odb`` ran the ECO's held
route at 12 threads after signoff-b11 had ended. ``eco_hold.py`` kept
123,879 nets as special wiring (2,259,810 shapes) and left 1,596 nets to
route. The first phase's passes left 934, 89, 35, 15, 14, 14, 7, 7 and 7
violations, the last seven all on M2 (3 end-of-line keep-outs, 2 shorts,
1 end-of-line and 1 spacing), in 23 min 55 s of routing and 4 h 3 min of
CPU time at a peak of 37.7 GB, against 3 h 04 min and 47.8 GB for the
whole-die route of route-4. The router then crashed while writing its
result back to the database::

    [INFO DRT-0267] cpu time = 04:03:23, elapsed time = 00:23:55, memory = 34593.84 (MB), peak = 37679.86 (MB)
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

so the phase wrote no database, ``eco_free.py`` never ran and the stage
failed after 28 min 22 s (38.6 GB). The crash is in the router's update of
the pin access points, at the end of a route in which most instance pins
belong to nets held as special wiring. Run route-7 was stopped before that
point, so this is the first time the held route reached its end. The cause
inside the router was not read, since its source is not on the machine.

4 Not checked
=============

The repair is timed on extracted wires for the nets that the ECO left
alone and on a wire load without resistance for the 1,594 nets that it
edited, so the repaired figures are optimistic there until the route and
the final report. The 21 slew pins that remain were not read one by one.
