# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It takes job descriptors from the send engine, fetches
each job's list of (displacement, length) pairs from host memory, merges the
blocks into reads of one to four 64-byte lines, puts the out-of-order
completions back in list order in a 256-slot reorder buffer, and packs the
bytes into a dense 512-bit stream for the packet builder. The block is
implemented flat in ASAP7 at 1.125 GHz with OpenROAD-flow-scripts, with eleven
SRAM macros in two rows around a logic band.

![Routed base layout of the RTL of commit eb83071, run route-3 (the flow's final routing view): the two macro rows, u_meta at the east end, signal routing on M2 to M7](runs/route-3.png)

**Status: not signed off.** The full-size design is laid out from the RTL
of commit eb83071 (the second change after RTL freeze, below) and the
fixed outline: synthesized, placed, clock-treed, routed clean by the
router and written to GDS from an empty build folder (runs synth-7 to
final-3, flow of commit 2379462). The whole sign-off of that routed base
layout, both modes and every group, is recorded in `runs/signoff.csv`
(run signoff-w5): 25 groups pass, among them gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, LVS, DRC, power
(148.0 mW), IR drop (1.52%), parasitics, corners and the SDC checks, and
three are open:

- slack: setup -50.6 ps on 53 endpoints, on the fan-out of the fetch
  line select, which the global route's estimate read as -4.68 ps; hold
  -5.1 ps at SS and -1.6 ps at FF on a few scan inputs;
- electrical: 121 pins over 0.32 ns, all on the scan enable tree, which
  the flow's repair does not see while its SDC holds `scan_en` at 0;
- clocks: register clock-pin slew 80.2 ps against 60 ps on 28 pins, and
  the first stage after the fabric reset synchronizer
  (`u_fabric_reset_sync.p1`) 113.3 ps from the fabric mean against
  100 ps. The core port skew, open since the first routed layout, is met
  without an ECO, since the tree stage now aligns the port
  registers and the pool-gate enables no longer come through the tag
  lookup.

Every open item stands in `signoff/pending` with its figure. These are
the ECO's work: its repair runs on the extracted routed database, frees
`scan_en` for the slew repair, moves and splits clock pins on extracted
wires, and then the whole die is routed again (about 3 h at 12 threads;
runs eco-3 and eco-4 on the layout before the RTL change). The ECO's
repair of this layout reads setup and hold met on its own estimate (run
eco-5), but its detailed route has not run, and `make signoff` has not
run end to end in one command.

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
mutants (29 of 30, the same survivor) pass on it (CI run ci-7: `.ci/run`
in a fresh clone of commit eb83071 with an empty HOME, 10 passed, 0
failed, 27 minutes; the sign-off's function groups of run signoff-w5
agree). The layouts and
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
the design it was made on. The layout runs from place-4 to signoff-w1 use
the frozen RTL of commit ede7b5a, those from place-6 to signoff-w4 the RTL
of commit c4e6586, and those from place-7 on the RTL of commit eb83071.

| Target (the specification's) | Measured | Run | State |
|---|---|---|---|
| core_clk 888.8 ps, setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | routed base layout: WNS -50.6 ps, 53 of 52,334 endpoints, -0.347 ns in all, worst `u_rob.fetch_bank[1]` to `u_rob.line_data[427]` through the line select's fan-out; -36.6 ps in the ECO layout of the RTL before (signoff-w4) | signoff-w5 (RTL eb83071, layout route-3) | open |
| fabric_clk 2.0 ns, 60 ps uncertainty | met at SS and FF | signoff-w5 | met |
| Hold at SS and FF, 8 ps uncertainty | routed base layout: -5.1 ps at SS (1 endpoint) and -1.6 ps at FF (5 endpoints) in both modes, `scan_in[35]` to `u_packer.g_fifo[7].data_q[488]` SI | signoff-w5 | open |
| Port budgets (cpl 445, req 400, stream 355, desc 355, AHB 1000 ps) | in both SDCs from the mean clock arrival; no port reaches a clock-gate enable since the RTL change | signoff-w2 | met in the SDC; the setup misses above are register paths |
| Stream rate, 8 beats in 9 cycles (workload run) | 31999 beats in 36000 cycles (0.88886); sign-off's goal check passes | bench-4 | met |
| Jobs of 16 blocks and adjacent blocks at 8 in 9 | 2662 / 3000 (0.8873) and 2660 / 3000 (0.8867) | bench-3 | open |
| Small blocks, up to two a cycle | coalescer: two a cycle; stream: 1.1 blocks a cycle for 1 to 32-byte blocks, bounded at 1.6 by the completion port | bench small | open (bound derived in the specification) |
| Head line to first beat at most 8 cycles | 8 cycles | bench min_rtt | met, no margin |
| Coverage of lines and branches at least 90% over all runs | lines 100% (1088 of 1088), branches 100% (446 of 446), no exclusion; mutants 29 of 30 (20 of 20 in control logic), the one left equivalent at the ports (specification, section 11.2) | ci-7 (commit eb83071), signoff-w5 | met, in CI |
| SLVT at most 35% of cells | 3.7% of 124,883 cells | signoff-w5 layout checks | met |
| Utilization 44% | 43.96% on the synthesized area at the outline, 45% after placement (place-7), 48.39% in the routed base layout | outline, place-7, signoff-w5 | met at the outline |
| Outline about 1.4:1, long side east-west | die 321.408 x 230.310 um (1.40:1), fixed at RTL freeze | outline | met |
| About 50,000 placed cells, 11 SRAM macros | 100,107 synthesized cells; 124,894 cells in the routed layout with the tree and the hold buffers, plus 8,857 taps; 11 macros | signoff-w5, final-3 | planned size corrected (see synth-1) |
| Signals on M1 to M7, supplies on M8 and M9, every third M7 track free | 126,989 routed signal nets, no shape on a reserved M7 track, nothing above M7; no strap on a reserved track | signoff-w5 layout checks | met |
| Static IR drop at most 2% per rail, 4 mW per 64x256 macro and 1 mW for the 128x64 | 1.525% (10.7 mV) at TT on the workload (148.0 mW), fed at the block's M9 supply pins; the map `runs/signoff-w1-ir-vdd.png` is of the layout before the first RTL change (1.53%) | signoff-w5, signoff-w1 | met |
| Full scan, chains of at most 500 flops | 52 chains, longest 481 flops, one domain each; all flush in the shift simulation of the final netlist | signoff-w5 layout checks | met |
| Slew within the kit's 0.32 ns on every signal pin | routed base layout: 121 pins over at SS, 75 at TT, 103 at FF, all on the scan enable tree, worst 0.5257 ns; 4 pins in the ECO layout of the RTL before (signoff-w4) | signoff-w5 | open |
| Clock-pin slew within 60 ps at typical | register clock pins: 28 of 24,311 over, worst 80.2 ps at `u_rob.write_data_q[120]` (sign-off); every tree pin: 36 core and 3 fabric pins over, worst 109.6 ps at the root buffer's input from the clock port and 158.7 ps (the project's check) | signoff-w5 and its layout checks | open |
| Clock skew and insertion delay | core 121.3 ps skew, 295.9 to 417.3 ps at typical in func; fabric 139.8 ps, 172.6 to 312.4 ps (project's check); 127.7 ps (sign-off) | signoff-w5 and its layout checks | measured |
| Port registers near the mean clock arrival | core: met at every corner in both modes (1,351 registers); fabric: `u_fabric_reset_sync.p1` 113.3 ps after the mean at SS against 100 ps, 1 of 56 | signoff-w5 | open (fabric, one register) |
| Second revision at 48%, pins frozen | strip fixed at 72 rows (19.44 um); not started | none | open |
| DRC and LVS | both pass (DRC on 159 of 792 windows, LVS by connectivity with the macros as black boxes) | signoff-w5 | met |
| Whole sign-off run, recorded | 25 groups pass; slack, clocks and electrical open; `runs/signoff.csv` written | signoff-w5 (routed base layout), signoff-w4 (ECO layout of the RTL before) | open |

Closed: the outline, RTL freeze, coverage, the workload rate, the head
latency, routing layers and reserved tracks, scan, IR drop, DRC, LVS, power
and the formal checks on the routed layout, and a whole recorded sign-off
run. Open: the last setup and hold misses, the scan enable's slew,
clock-pin slew and one fabric port register (all for the ECO, which has
not run on the current layout), the jobs-of-16 and adjacent-block rates,
the second revision, and a `make signoff` from a clean checkout in one
command.

The hand-off views (GDS, netlist, SDC, abstract LEF, Liberty and SPEF at SS
and FF) were built from the routed base layout by `make views
LAYOUT_VARIANT=base` (run views-b1). They are not committed, and they are of
the RTL before commit c4e6586; no views of a later layout were written.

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
b71a702 with an empty HOME it gave 10 passed, 0 failed in 28 minutes (run
ci-8; ci-7 at commit eb83071 gave the same).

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
