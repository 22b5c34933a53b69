# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It takes job descriptors from the send engine, fetches
each job's list of (displacement, length) pairs from host memory, merges the
blocks into reads of one to four 64-byte lines, puts the out-of-order
completions back in list order in a 256-slot reorder buffer, and packs the
bytes into a dense 512-bit stream for the packet builder. The block is
implemented flat in ASAP7 at 1.125 GHz with OpenROAD-flow-scripts, with eleven
SRAM macros in two rows around a logic band.

![Routed base revision of the changed RTL, run route-2 (the flow's final routing view): the two macro rows, u_meta at the east end, signal routing on M2 to M7](runs/route-2.png)

**Status: not signed off.** The full-size design is laid out from the RTL
of commit c4e6586 (the one change after RTL freeze, below) and the fixed
outline: placed, clock-treed, routed clean by the router and written to GDS
from an empty build folder (runs place-6, cts-6, grt-6, route-2, final-2).
The whole sign-off of that layout, both modes and every group, is recorded
in `runs/signoff.csv` (run signoff-w2): 25 groups pass, among them gatesim,
equiv, rtl, structure, crossings, placement, macros, grid, routing, LVS,
DRC, power (147.6 mW), IR drop (1.52%), parasitics, corners and the SDC
checks, and three are open: slack (setup -25.0 ps on 30 endpoints, hold
-3.8 ps on 27), clocks (port skew 76.7 ps against 44.4 ps, clock-pin slew
63.5 ps on 7 pins) and electrical (65 pins over 0.32 ns, worst 0.483 ns).
Every open item stands in `signoff/pending` with its figure.

The ECO stage that addresses the three open groups runs in kept stages:
its repair saves a globally routed database with every signal wire
removed, and the stock detailed route, fill, final report and GDS run on
it, since the router reroutes the whole die in any case and stopped on
pins without an access point beside kept wires (runs eco-1, eco-2). Its
first routed layout (run eco-3, routed clean in 2 h 58 min) was judged
whole and recorded (run signoff-w4, the figures now in
`runs/signoff.csv`): 25 groups pass, clock-pin slew is met (55.6 ps at
typical) and port skew is nearly met (3 of 1,351 core port registers over,
47.9 ps against 44.4 ps), but setup reads -36.6 ps on 36 endpoints and
hold -8.9 ps on 2, slew is over 0.32 ns on 4 pins, and the project's clock
check finds 42 tree pins over 60 ps at typical. The setup miss is the
price of the port skew: the ECO shortened the delay chains ahead of two
pool gates so that their port registers came within the limit, and the
pool-gate enable, fed from `lookup_tag` through the tag lookup, needs
that delay. Run eco-4 keeps the chains and repairs with a wire load on
every net it edits; it has not finished routing.

## RTL freeze and outline

RTL freeze is declared at commit ede7b5a, the RTL of every layout run from
place-4 to signoff-w1. From there an RTL change needs a reason from a
report, a review or a failing test. Two changes have been made. The
first is at commit c4e6586. The completion register and the stream skid register were loaded
through clock gates whose enables came from the `cpl_valid` and
`stream_ready` ports, which the port budget cannot meet once the gates are
clocked ahead of their registers (run cts-3, section 5, and 19 setup
misses to -48.9 ps in run signoff-w1). Both registers now load from
registered state: the completion register whenever the host holds a
completion credit, and the skid register on every beat that meets a full
output register (sections 5.3 and 6 of the specification). The lint, the 12
bench runs, the four-state check and the function groups of sign-off pass
on it (CI run ci-4: `.ci/run` in a fresh clone of commit 838c27e with an
empty HOME, 10 passed, 0 failed, 26 minutes).

The second is at commit eb83071. A free write-pool entry loaded
the completion register's line only when the tag lookup matched it, so
the enable of each pool entry's clock gate came from `lookup_tag` through
the tag lookup. The gates are clocked ahead of their registers, and that
path either missed setup (-36.6 ps on 36 endpoints in run signoff-w4) or
needed a delay chain ahead of the gate that put the pool registers, which
are port registers, outside the port skew limit (76.7 ps against 44.4 ps
in run signoff-w2). A free entry now loads whatever the completion register
holds, and only its valid flag waits for the lookup (section 5.4 of the
specification), so the gate's enable comes from registers alone. The
lint, the bench runs (16 of 16, the same rate figures), the four-state
check, line and branch coverage (1,088 of 1,088 and 446 of 446) and the
mutants (29 of 30, the same survivor) pass on it. The layouts and
sign-off runs recorded below up to signoff-w4 are of the RTL of commit
c4e6586; the flow runs from place-7 on are of the RTL of commit eb83071.

The outline is fixed in `flow/config.mk` from the synthesized cell area at
RTL freeze (section 9.1 of the specification).

| Figure | Value |
|---|---|
| Die | 321.408 x 230.310 um, 74,023 um2 (1.40:1, long side east-west) |
| Core | 319.248 x 228.150 um (845 rows), 72,836 um2, inset 1.08 um |
| Utilization on the synthesized area | 43.96% |
| Strip ceded by the second revision | 72 rows, 19.44 um, which takes the same cells to 48.01% |

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and the commit of
the design it was made on. Every layout run from place-4 on uses the frozen
RTL of commit ede7b5a.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| core_clk 888.8 ps, setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | ECO layout: WNS -36.6 ps, 36 of 52,336 endpoints, -0.215 ns in all, worst `u_rob.lookup_tag[1]` to a pool-gate enable; before the ECO -25.0 ps on 30 endpoints (signoff-w2), before the RTL change -48.9 ps (signoff-w1) | signoff-w4 (RTL c4e6586, layout eco-3) | open |
| fabric_clk 2.0 ns, 60 ps uncertainty | met at SS and FF | signoff-b1 | met |
| Hold at SS and FF, 8 ps uncertainty | ECO layout: -8.9 ps at FF in both modes, 2 endpoints, `u_rob.cpl_data_q[130]` to `u_rob.g_pool[2].data_q[130]`; met at SS; before the ECO -3.8 ps on 27 endpoints (signoff-w2) | signoff-w4 | open |
| Port budgets (cpl 445, req 400, stream 355, desc 355, AHB 1000 ps) | in both SDCs from the mean clock arrival; no port reaches a clock-gate enable since the RTL change | signoff-w2 | met in the SDC; the setup misses above are register paths |
| Stream rate, 8 beats in 9 cycles (workload run) | 31999 beats in 36000 cycles (0.88886); sign-off's goal check passes | bench-4 | met |
| Jobs of 16 blocks and adjacent blocks at 8 in 9 | 2662 / 3000 (0.8873) and 2660 / 3000 (0.8867) | bench-3 | open |
| Small blocks, up to two a cycle | coalescer: two a cycle; stream: 1.1 blocks a cycle for 1 to 32-byte blocks, bounded at 1.6 by the completion port | bench small | open (bound derived in the specification) |
| Head line to first beat at most 8 cycles | 8 cycles | bench min_rtt | met, no margin |
| Coverage of lines and branches at least 90% over all runs | lines 100% (1088 of 1088), branches 100% (446 of 446), no exclusion; mutants 29 of 30 (20 of 20 in control logic), the one left equivalent at the ports (specification, section 11.2) | ci-5 (commit c0d98b9) | met, in CI |
| SLVT at most 35% of cells | 4.1% of 124,487 cells | signoff-w4 layout checks | met |
| Utilization 44% | 43.96% on the synthesized area, 44.27% after placement, 48.34% in the routed ECO layout | outline, place-4, signoff-w4 | met at the outline |
| Outline about 1.4:1, long side east-west | die 321.408 x 230.310 um (1.40:1), fixed at RTL freeze | outline | met |
| About 50,000 placed cells, 11 SRAM macros | 99,901 synthesized cells; 123,455 cells in the routed layout with the tree and 14,921 hold buffers, plus taps; 11 macros | synth at freeze, signoff-b1 | planned size corrected (see synth-1) |
| Signals on M1 to M7, supplies on M8 and M9, every third M7 track free | 125,521 routed signal nets, no shape on a reserved M7 track, nothing above M7; no strap on a reserved track | signoff-b1 layout checks | met |
| Static IR drop at most 2% per rail, 4 mW per 64x256 macro and 1 mW for the 128x64 | 1.522% VDD and 1.523% VSS (10.7 mV) at TT on the workload (147.6 mW), fed at the block's M9 supply pins; the map `runs/signoff-w1-ir-vdd.png` is of the layout before the RTL change (1.53%) | signoff-w2, signoff-w1 | met |
| Full scan, chains of at most 500 flops | 52 chains, longest 481 flops, one domain each; all flush in the shift simulation of the final netlist | signoff-b1 layout checks | met |
| Slew within the kit's 0.32 ns on every signal pin | ECO layout: 4 pins over at SS, 5 at FF, worst 0.3325 ns at FF at a cell cloned by the setup repair; 65 pins and 0.483 ns before the ECO (signoff-w2) | signoff-w4 | open |
| Clock-pin slew within 60 ps at typical | register clock pins: 0 of 24,311 over, worst 55.6 ps (sign-off); every tree pin: 40 core and 2 fabric pins over, worst 119.0 and 168.0 ps (the project's check) | signoff-w4 and its layout checks | met at the register pins; open in the project's check |
| Clock skew and insertion delay | core 167.1 ps skew, 299.9 to 467.0 ps at typical in func; fabric 124.2 ps, 173.0 to 297.2 ps (project's check); core 155.0 ps (sign-off) | signoff-w4 and its layout checks | measured |
| Port registers near the mean clock arrival | ECO layout: 3 of 1,351 core port registers more than 44.4 ps from the mean at SS, worst `u_rob.lookup_tag[4]` 47.9 ps early; met at TT and FF; fabric 93.2 ps against 100 ps; 50 registers and 76.7 ps before the ECO (signoff-w2) | signoff-w4 | open (bought with the setup miss above) |
| Second revision at 48%, pins frozen | strip fixed at 72 rows (19.44 um); not started | none | open |
| DRC and LVS | both pass (DRC on 159 of 792 windows, LVS by connectivity with the macros as black boxes) | signoff-w1 | met |
| Whole sign-off run, recorded | 25 groups pass; slack, clocks and electrical open; `runs/signoff.csv` written | signoff-w4 (ECO layout), signoff-w2 | open |

Closed: the outline, RTL freeze, coverage, the workload rate, the head
latency, routing layers and reserved tracks, scan, IR drop, DRC, LVS, power
and the formal checks on the routed layout, and a whole recorded sign-off
run. Open: the last setup and hold misses, port skew, test-enable and
clock-pin slew (all for the ECO, which has not yet produced a routed
layout), the jobs-of-16 and adjacent-block rates, the second revision, and
a `make signoff` from a clean checkout in one command.

The hand-off views (GDS, netlist, SDC, abstract LEF, Liberty and SPEF at SS
and FF) were built from the routed base layout by `make views
LAYOUT_VARIANT=base` (run views-b1). They are not committed, and they are of
the RTL before commit c4e6586.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog 13, and rumur for `make model`.

## Test command

`make ci` runs what `.ci/run` runs: Verilator lint, `signoff run --only
lock,design,bench,coverage,mutants`, the four-state Icarus check, synthesis
and placement through the flow, the placement checks (macro legality and
supply pins), the floorplan and scan check, and `signoff run --early` on the
placed database. It prints `ci: N passed, N failed`; in a fresh clone at commit
9bbc69b with an empty HOME it gave 10 passed, 0 failed in about 22 minutes
(run ci-6).

Other targets:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds every stage from synthesis to the ECO's GDS and the views, then runs `signoff run`, the layout checks and the four-state check |
| `make bench` | builds the testbench once with Verilator and runs its 12 runs |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | the flow stages into `build/flow/` |
| `make views` | GDS, netlist, SDC, abstract LEF and Liberty at SS and FF into `build/views/` |
| `make layout-checks` | utilization, pins, reserved M7 tracks and routed layers, scan chains, clock slew, skew and insertion delay, SLVT share, scan shift simulation |
| `make model` | the protocol models (rumur), outside CI |

Flat timing across a hierarchy does not apply: the block is implemented and
timed flat, as one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench, reference model, four-state check, scan shift bench, cell model for own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan, clock-tree, routing, ECO and view hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models of the host port and the tag-ring pipeline |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
| `scripts/` | CI steps and the project's own checks |

The build folder `build/` is never committed; `make` rebuilds every result from
the committed files.
