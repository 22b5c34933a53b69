=================================================================
Run eco-5: ECO repair of the route-3 layout, not routed
=================================================================

``make`` of the ECO variant's global route result at commit b71a702 on
the routed base layout of runs route-3 and final-3 (RTL of commit
eb83071), 8 threads, about 12 minutes: the ECO script of commit 2379462
(clock edits and port-register alignment on the extracted database,
slew and setup repair, a wire load on every edited net, a second slew
and setup repair, hold repair), then every signal wire removed and the
guides kept. Its detailed route (about 3 h at 12 threads) was not
started, since the session ended before it could finish; the saved
result is the input of the next one.

The stage's summary lines (``6_0_eco.rpt``), timing as the repair read
it (extracted wires on the untouched nets, a wire load without
resistance on the edited ones)::

    routed     slow  setup wns     -50.6 ps  tns       -347.3 ps
    routed     fast  hold  wns      -1.4 ps  tns         -2.4 ps
    routed     slew violations 135, capacitance violations 0
    setup-1    slow  setup wns       0.0 ps  tns          0.0 ps
    setup-1    fast  hold  wns     -34.2 ps  tns      -5421.4 ps
    setup-1    slew violations 51, capacitance violations 0
    annotated  slow  hold  wns     -15.4 ps  tns        -45.7 ps
    annotated  fast  hold  wns     -20.6 ps  tns      -1396.7 ps
    annotated  slew violations 45, capacitance violations 0
    repaired   slow  setup wns       0.0 ps  tns          0.0 ps
    repaired   slow  hold  wns       0.0 ps  tns          0.0 ps
    repaired   fast  hold  wns       0.0 ps  tns          0.0 ps
    repaired   slew violations 45, capacitance violations 0

From its log: 62 clock buffers and clones inserted (38 port registers
moved, 21 clock nets split, 3 gate delays), no chain buffer removed;
slew repair on 17 nets with 17 buffers, then on 3; setup repair on 483
endpoints (323 cells resized, 17 cloned), then on 5; 1,039 hold
buffers for 1,218 endpoints; 3,037 nets with new, moved or resized
pins, 134,889 instances. The repair lists ``u_fabric_reset_sync.p1``
119.2 ps after the fabric mean, behind no gate, which it does not move.

The 45 slew violations that the timer still counts after the repair,
against 3 nets that the repair itself found in its second round, were
not read pin by pin; the detailed route and extraction decide them.
