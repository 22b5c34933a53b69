# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/eco-17.png" width="480" alt="Routed layout">

*Routed base layout after the second ECO round (run eco-17).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the second ECO round's layout of the RTL of commit
a67d4f7 (runs eco-17 and signoff-e17, whose figures `runs/signoff.csv`
holds) unless another run is named; signoff-e14 judged the first round's
layout and signoff-b11 the routed layout before the ECO.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | -31.4 ps at SS, 4 endpoints (+12.9 ps before the ECO, signoff-b11) | signoff-e17 (2a96d47) | open |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | +407.7 ps at SS (final report) | eco-17 (2a96d47) | met |
| Hold | SS and FF, 8 ps uncertainty | -8.7 ps at SS, -10.2 ps at FF on 31 endpoints (-69.8 and -43.3 ps after the first round; -5.6 ps at FF before the ECO) | signoff-e17 (2a96d47) | open |
| Port budgets | cpl 445, req 400, stream and desc 355, AHB 1000 ps | in both SDCs | signoff-w2 (290c81c) | met in the SDC |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | bench-4 (81065e0) | met |
| Jobs of 16, adjacent blocks | 8 in 9 | 2662 and 2660 in 3000 cycles; lost beats traced by cause | bench-5 (a67d4f7) | open |
| Small blocks | up to two a cycle | about 1.1 a cycle (port bound 1.6) | bench small, signoff-w6 (e2b3ad4) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | bench min_rtt, ci-7 (eb83071) | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% (1097 lines, 451 branches), mutants 29 of 30 | function-fill (a67d4f7), signoff-e17 | met |
| SLVT | at most 35% of cells | 4.1% | layout-checks-e17 (6933c9a) | met |
| Utilization | 44% | 43.96% at the outline, 48.4% routed | outline (ede7b5a), signoff-e17 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,277 synthesized, 123,979 placed | signoff-e17 (2a96d47) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | layout-checks-e17 (6933c9a) | met |
| Static IR drop | at most 2% per rail | 1.55% (10.9 mV) | signoff-e17 (2a96d47) | met |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush | layout-checks-e17 (6933c9a) | met |
| Signal slew | 0.32 ns | no pin over at any corner | signoff-e17 (2a96d47) | met |
| Clock-pin slew | 60 ps at typical | register clock pins pass (16 over before the ECO); 4 tree pins over in the project's check, worst 115.4 ps | signoff-e17 (2a96d47), layout-checks-e17 | open |
| Port register skew | near the mean clock arrival | 87.2 ps against 44.4 ps, 9 core registers (26 after the first round; met before the ECO) | signoff-e17 (2a96d47) | open |
| DRC and LVS | pass | LVS pass; 381 router rule and 107 DRC corner spacings and 2 M4 spacings after the held routes (none before the ECO) | signoff-e17 (2a96d47) | open |
| Second revision | 48%, pins frozen | 48.48% placed, 0 moved pins on the south, east and west edges, north pins 19.44 um lower in order, 0 moved macros; global route without overflow (1,510,043 um), setup -1.81 ps and hold met at the estimate; not routed in detail | shrink-fp-3 (143f15b), shrink-grt-12 | open |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 groups pass; routing, drc, slack and clocks open | signoff-e17 (2a96d47) | open |

## 2 Status

**Not signed off.** The newest layout is the routed base layout of the
RTL of commit a67d4f7 (run route-11) after two ECO rounds: the first
(run eco-14) and a second on the first's extracted wires (run eco-17,
47 minutes). Its sign-off (run signoff-e17, with `--record`) ends SIGNOFF
OPEN: 24 groups pass, and slack, clocks, routing and drc are open, for two
causes found in the records:

- Each round times the clock nets that it edits as wire loads without
  resistance. The second round read the first round's edits as extracted
  and brought hold from -69.8 to -8.7 ps at SS and port skew from 26 to 9
  registers, but the first round's buffers halfway on the root's input and
  on a completion gate copy's output still skew the gated tree against the
  register tree: setup -31.4 ps on 4 endpoints.
- The held route, which routes only the changed nets around the others
  held as fixed wiring, does not apply the corner spacing and end-of-line
  rules between its new wires and the held wiring, and the next round's
  holding keeps a round's violations: 381 router rule violations and 109
  DRC spacings. The router's own checker, run tile by tile on the restored
  route, finds 338 of the 381 (`flow/eco_check.tcl`), but routing the
  nets at its markers again around the held rest left 1,175 markers for
  420 (run eco-18), so that repair stage is off and no repair works yet.

The second revision `dte_shrink` is at global route without overflow
(runs shrink-fp-3 and shrink-grt-12) and has not been routed in detail.
The hand-off views of the second round's layout are built (run views-e17).

Closed: the outline, RTL freeze, coverage, the workload rate, the head
latency, layers and reserved tracks, scan, signal slew, IR drop, LVS,
power, the formal checks, the hand-off SDCs and the timing models.

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:slack`, `dte:clocks` | setup, hold and port skew after the second ECO round (signoff-e17) |
| `dte:routing`, `dte:drc` | rule violations between held and newly routed nets of both held routes (signoff-e17) |
| `clock_checks` | 4 core tree pins over 60 ps at typical (own check, layout-checks-e17) |
| `eco_stage` | no clean ECO round; the second took 47 minutes, the first about 70 |
| `jobs16_rate`, `adjacent_rate`, `small_block_rate` | rates under target |
| `second_revision` | global route without overflow, not routed in detail (shrink-fp-3) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | no `make signoff` from an empty build folder yet (stages add up to about 7 h 30 min) |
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
In a fresh clone of commit 8cb4654 with an empty HOME it gave 10 passed, 0
failed in 21 minutes, beside a final report (run ci-17).

Other targets are `make signoff` (every stage to the second ECO round's GDS and the
views, then sign-off, the project's layout and view checks), `make eco2` (the second ECO round on the first round's layout), `make bench`,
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
