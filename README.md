# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It takes job descriptors from the send engine, fetches
each job's list of (displacement, length) pairs from host memory, merges the
blocks into reads of one to four 64-byte lines, puts the out-of-order
completions back in list order in a 256-slot reorder buffer, and packs the
bytes into a dense 512-bit stream for the packet builder. The block is
implemented flat in ASAP7 at 1.125 GHz with OpenROAD-flow-scripts, with eleven
SRAM macros in two rows around a logic band.

![Placed base revision, run place-4: the two macro rows, u_meta at the east end, pins on their edges](runs/place-4.png)

**Status: not signed off.** The design has been synthesized and placed at full
size and meets setup at placement; the clock tree misses setup and hold
(run cts-2) and global route has run on an earlier netlist only; detailed
routing, GDS, the full sign-off and the second revision have not run yet. RTL freeze has not been declared. Every
open item stands in `signoff/pending` with its figure.

## Targets and measured results

Each figure names the run that made it (records in `runs/`) and the commit of
the design it was made on.

| Target (the specification's) | Measured | Run, commit | State |
|---|---|---|---|
| core_clk 888.8 ps, setup at SS 0.63 V 100 C, 27 ps uncertainty, 5% OCV | WNS +8.25 ps, TNS 0 after detailed placement (placed target: -44 ps) | place-4, ede7b5a | met at placement; not yet timed after the tree and routing |
| fabric_clk 2.0 ns, 60 ps uncertainty | shortest period 1567 ps after detailed placement (+433 ps) | place-4, ede7b5a | met at placement |
| Hold at SS and FF, 8 ps uncertainty | -175.6 ps after clock-tree repair with 23,516 hold buffers; setup -99.4 ps after the tree | cts-2, ede7b5a | open |
| Port budgets (cpl 445, req 400, stream 355, desc 355, AHB 1000 ps) | in both SDCs, from the mean clock arrival; held by `signoff run --early` in CI | CI | constrained, not yet timed on a tree |
| Stream rate, 8 beats in 9 cycles (workload run) | 31999 beats in 36000 cycles (0.88886); sign-off's goal check passes | bench-4, ede7b5a | met |
| Jobs of 16 blocks and adjacent blocks at 8 in 9 | 2662 / 3000 (0.8873) and 2660 / 3000 (0.8867) | bench-3, 27dcffd | open |
| Small blocks, up to two a cycle | coalescer: two a cycle; stream: 1.1 blocks a cycle for 1 to 32-byte blocks, bounded at 1.6 by the completion port | bench small, 43ada33 | open (bound derived in the specification) |
| Head line to first beat at most 8 cycles | 8 cycles | bench min_rtt, 43ada33 | met, no margin |
| SLVT at most 35% of cells | 3.9% | place-4, ede7b5a | met at placement |
| Utilization 44% | 44.27% | place-4, ede7b5a | met at placement |
| Outline about 1.4:1, long side east-west | die 321.4 x 230.3 um (1.40:1), trial outline | place-4, ede7b5a | set at RTL freeze |
| About 50,000 placed cells, 11 SRAM macros | 102,118 placed plus 8,857 taps, before the clock tree and hold buffers; 11 macros | synth-1, place-4 | planned size corrected (see synth-1) |
| Signals on M1 to M7, supplies on M8 and M9, every third M7 track free | MAX_ROUTING_LAYER M7, every third M7 track obstructed across the outline, none covered by a strap | place-4 floorplan check | met at placement; routed layers not yet checked |
| Static IR drop at most 2% per rail | 4.39% (flow estimate, stock activity, not the sign-off figure) | cts-1, a83c63a | open |
| Full scan, chains of at most 500 flops | 52 chains, longest 481 flops, one domain each | place-4 floorplan check | met; scan shift simulation of the final netlist not run |
| Second revision at 48%, pins frozen | not started | none | open |
| DRC and LVS | not run (no GDS) | none | open |

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog 13, and rumur for `make model`.

## Test command

`make ci` runs what `.ci/run` runs: Verilator lint, `signoff run --only
lock,design,bench,mutants`, the four-state Icarus check, synthesis and
placement through the flow, the placement checks (macro legality and supply
pins), the floorplan and scan check, and `signoff run --early` on the placed
database. It prints `ci: N passed, N failed`; in a fresh clone at commit 7235ccc it gave
10 passed, 0 failed in about 26 minutes.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | builds the testbench once with Verilator and runs its 12 runs |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset |
| `make synth`, `floorplan`, `place` | the flow stages into `build/flow/` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make model` | the protocol models (rumur), outside CI |
| `make signoff-function`, `signoff-early` | the sign-off groups that CI runs |

Flat timing across a hierarchy does not apply: the block is implemented and
timed flat, as one level.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench, reference model, four-state check, cell model for own simulations |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan, clock-tree and repair hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models of the host port and the tag-ring pipeline |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
| `scripts/` | CI steps and the project's own checks |

The build folder `build/` is never committed; `make` rebuilds every result from
the committed files.
