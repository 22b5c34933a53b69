# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/route-11.png" width="480" alt="Routed layout">

*Routed base layout of the RTL of commit a67d4f7 (run route-11).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the routed base layout of the RTL of commit a67d4f7
(runs route-11 and signoff-b11) unless another run is named.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | +12.9 ps at SS | signoff-b11 (e2c8604) | met |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | met at every corner | signoff-b11 (e2c8604) | met |
| Hold | SS and FF, 8 ps uncertainty | -5.6 ps at FF, 5 endpoints | signoff-b11 (e2c8604) | open |
| Port budgets | cpl 445, req 400, stream and desc 355, AHB 1000 ps | in both SDCs | signoff-w2 (290c81c) | met in the SDC |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | bench-4 (81065e0) | met |
| Jobs of 16, adjacent blocks | 8 in 9 | 2662 and 2660 in 3000 cycles; lost beats traced by cause | bench-5 (a67d4f7) | open |
| Small blocks | up to two a cycle | about 1.1 a cycle (port bound 1.6) | bench small, signoff-w6 (e2b3ad4) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | bench min_rtt, ci-7 (eb83071) | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% (1097 lines, 451 branches), mutants 29 of 30 | function-fill (a67d4f7) | met |
| SLVT | at most 35% of cells | 3.9% | layout-checks-b11 (e2c8604) | met |
| Utilization | 44% | 43.96% at the outline, 48.2% routed | outline (ede7b5a), signoff-b11 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,277 synthesized, 122,623 placed | signoff-b11 (e2c8604) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | signoff-b11 (e2c8604) | met |
| Static IR drop | at most 2% per rail | 1.55% (10.9 mV) | signoff-b11 (e2c8604) | met |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush | layout-checks-b11 (e2c8604) | met |
| Signal slew | 0.32 ns | 37 pins over at SS, none on the scan enable | signoff-b11 (e2c8604) | open |
| Clock-pin slew | 60 ps at typical | 117.5 ps, 16 register clock pins | signoff-b11 (e2c8604) | open |
| Port register skew | near the mean clock arrival | 44.1 ps against 44.4 ps (core, SS) | signoff-b11 (e2c8604) | met |
| DRC and LVS | pass | pass, DRC on 159 of 792 windows | signoff-b11 (e2c8604) | met |
| Second revision | 48%, pins frozen | 48.48% placed, 0 moved pins on the south, east and west edges, north pins 19.44 um lower in order, 0 moved macros; global route without overflow, setup -1.81 ps and hold met at the estimate, 13 pins over 0.32 ns, the fabric reset synchronizer 10.6 ps over the port skew limit after the tree stage; frozen logic fails on the rebuilt scan order (shrink-fp-1) | shrink-fp-3 (143f15b) | open |
| Sign-off | SIGNOFF PASS | 25 groups pass, slack, electrical and clocks open, record failed (run without `--record`) | signoff-b11 (e2c8604) | open |

## 2 Status

**Not signed off.** The newest layout is the routed base layout of the RTL
of commit a67d4f7 (the packer's fill level copied for each rotator slice)
with the flow of runs place-8 to route-11 (scan enable tree, clock rule at
legal widths, pin-access layer adjustments, channel-mouth blockages). It
routed clean in 2 h 51 min at 12 threads (run route-11). Its whole
sign-off (run signoff-b11, without `--record`) passes 25 groups and leaves
slack, electrical and clocks open: setup is met at every corner (+12.9 ps),
hold misses by 5.6 ps at FF on 5 endpoints, 37 signal pins are over 0.32 ns
at SS (none of them on the scan enable), and 16 register clock pins are
over 60 ps at TT. The flow's timer reads the same slack within 3.2 ps at SS
and FF (`make corner-slack`). The project's clock check fails on the same
clock pins (run layout-checks-b11). `runs/signoff.csv` still holds the
figures of signoff-w6, the ECO layout of the older RTL of commit eb83071.

The ECO round on the new layout (run eco-11) met setup and hold on its
estimate with 683 hold buffers and split 12 clock nets. Its held route
took the 1,596 changed nets to 7 violations in 24 minutes around the
others held as fixed wiring, and the router then crashed while writing
its pin access points back, so no ECO layout exists (run eco-route-11). The second
revision `dte_shrink` is scripted and was tried to global route (runs
shrink-fp-1 to shrink-fp-3). With the rows above and the channels between
the top macros blocked for global placement, it routes globally without
overflow (run shrink-fp-3), and has not been routed in detail. The
hand-off views of the base are built by revision (run views-b2), with a
late and an early timing model for each corner that agree with the
block's own timing within 0.23 ps (run views-b4).

Closed: the outline, RTL freeze, coverage, the workload rate, the head
latency, layers and reserved tracks, scan, port skew, IR drop, DRC, LVS,
power, the formal checks, the hand-off SDCs and the timing models.

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:slack`, `dte:electrical`, `dte:clocks` | hold, slew and clock-pin slew of the routed base layout (signoff-b11) |
| `clock_checks` | 23 core and 4 fabric tree pins over 60 ps at typical (own check, layout-checks-b11) |
| `eco_stage` | no ECO round under 45 minutes; the held route crashed in the router's write-back on its first run as a stage |
| `jobs16_rate`, `adjacent_rate`, `small_block_rate` | rates under target |
| `second_revision` | global route without overflow, slews and one fabric port register open, not routed in detail (shrink-fp-3) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | no `make signoff` from an empty build folder yet (stages add up to over 5 h 22 min) |
| `retained_line` | the retained-line path is unreachable, so never exercised |

No row is a `tool:` row (a fault of the sign-off command). The project's
SDCs source the sign-off command's SDC helper at its installed path, as
its documentation gives; the SDCs that `make views` hands to integration
stand alone. The runs are in the run list (`runs/`), and the RTL changes
since freeze in Cosenza-DTE Changes after RTL Freeze.

## 3 Build and test

The test command is `make ci`, which the CI script `.ci/run` runs. It runs
Verilator lint, `signoff run --only lock,design,bench,coverage,mutants`, the
four-state check, the flow through placement with its checks, and `signoff
run --early` on the placed database, then prints `ci: N passed, N failed`.
In a fresh clone of commit f004f8e with an empty HOME it gave 10 passed, 0
failed in 24 minutes (run ci-13).

Other targets are `make signoff` (every stage to the ECO's GDS and the
views, then sign-off, the project's layout and view checks), `make bench`,
`make xcheck`, the flow stages (`make synth` to `make eco`), `make views`
(GDS, netlist, abstract, pin file, late and early Liberty and SPEF at SS,
TT and FF, and
a standing-alone SDC for each mode; `REVISION` selects the revision),
`make views-check`, `make layout-checks`, `make corner-slack` (the flow's unclamped slack per corner), `make model` (the protocol
models, outside CI), the shrunk revision's stages (`make shrink-floorplan`
to `make shrink-signoff`) and the pin comparison of both revisions (`make
pins`, `make pins-selftest`).

The block is implemented and timed flat, so flat timing across a hierarchy
does not apply.

## 4 Tools

The project needs the installed `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts with
the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, Verilator 5,
Icarus Verilog 13, and rumur for `make model`.

## 5 Repository

The folders are listed in the following table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the SRAM simulation models |
| `tb/` | self-checking testbench, reference model, four-state check, scan shift bench, cell model for own simulations |
| `constraints/` | `func.sdc` and `shift.sdc`, the sign-off modes, and `flow.sdc`, the flow's own with `scan_en` free |
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan, clock-tree, routing, ECO and view hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models of the host port and the tag-ring pipeline |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
| `scripts/` | CI steps and the project's own checks |

`build/` is never committed. `make` rebuilds every result from the
committed files.
