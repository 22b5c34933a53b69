=============================================
Runs grt-2 and grt-3: global route of cts-3
=============================================

1 Setup
=======

Both runs are the ORFS ``grt`` target on the database of run cts-3 (commit
ede7b5a), 8 threads: pin access, global route with up to 30 extra
iterations, then repair of design, setup and hold with global-route
parasitics at both corners.

2 Run grt-2
===========

With the capacity adjustments of 0.30 on M2 and 0.25 on M3 to M7, the first
pass left overflow, and the extra iterations did not remove it. The
congestion reports every five iterations counted 47, 56, 59 and 67 gcells
with an overflow of one track. After 30 iterations the router dropped the
clock's non-default rule and started again, and the run was stopped.

Every congested gcell lay between x = 143 and 170 um and y = 34 and 49 um,
at the mouth of the channel between u_rob_lo_1 and u_rob_lo_2 at the top of
the bottom macro row. A typical entry::

    violation type: Horizontal congestion
        srcs: net:net17105 ... net:u_rob_lo_0.rdata\[147\] ... net:u_rob_lo_1.rdata\[167\] ...
        comment: capacity:23 usage:24 overflow:1
        bbox = (148.7700, 48.4500) - (149.3400, 49.0200) on Layer -

The read data of the bottom row leaves each macro's west pins and turns
north through the channel into the band, together with the write bus. The
rest of the block was far from full. Of the 13,671 hold buffers of cts-3,
45 stood in that area and 136 drove macro pins, so the buffers were not the
cause.

3 Run grt-3
===========

The adjustments were lowered on the upper layers, most on the vertical
ones that carry the channel's traffic north (M3 0.20, M4 0.20, M5 0.10, M6
0.15, M7 0.10, M2 kept at 0.30). The first pass left 7 congested gcells,
and the overflow was gone after five extra iterations::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1359814        471197           34.65%             0 /  0 /  0
    M3             2057639        623883           30.32%             0 /  0 /  0
    M4             1561445        449515           28.79%             0 /  0 /  0
    M5             1880249        203415           10.82%             0 /  0 /  0
    M6             1366942        337135           24.66%             0 /  0 /  0
    M7             1078878         29715            2.75%             0 /  0 /  0
    Total          9304967       2114860           22.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1441338 um

The repair with global-route parasitics::

    [INFO RSZ-0094] Found 603 endpoints with setup violations.
        final | ... | -108.131 | -16128.4 | -1771.9 | 22 | u_rob.u_cpl_gate.u_cell/ENA
    [INFO RSZ-0046] Found 1014 endpoints with hold violations.

Setup misses are left only at the enables of the port-enabled clock gates
(run cts-3, section 5). The router's first passes at the channel mouths are
to be watched in detailed routing.

4 Scan shift on the global-route netlist
========================================

The netlist of grt-3, written without its tap cells, went through the
project's scan shift simulation (``scripts/scan_shift.sh`` with the chain
report of the placement), at 200 MHz in Icarus with the kit's cells from
Liberty. Every chain flushed, in 5 minutes 9 seconds::

    PASS chain 49: 480 flops, 514 bits flushed
    PASS chain 50: 148 flops, 846 bits flushed
    PASS chain 51: 148 flops, 846 bits flushed
    scan_shift: PASS (52 chains)

The final netlist, with the hold buffers of detailed routing and the ECO,
has not been simulated.
