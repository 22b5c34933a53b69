# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/eco-19.png" width="360" alt="Routed base layout"> <img src="runs/shrink-route-19.png" width="360" alt="Routed shrunk layout">

*Routed base layout after the third ECO round (run eco-19), and the
shrunk revision routed ahead of any ECO (run shrink-route-19).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the third ECO round's layout of the RTL of commit
a67d4f7 (runs eco-19 and signoff-e19, whose figures `runs/signoff.csv`
holds) unless another run is named; signoff-e17 judged the second round's
layout, signoff-e14 the first round's and signoff-b11 the routed layout
before the ECO.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | -11.8 ps at SS, 3 endpoints (-31.4 ps after the second round, signoff-e17; +12.9 ps before the ECO, signoff-b11) | signoff-e19 (ae797f9) | open |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | met at SS (final report) | eco-19 (ae797f9) | met |
| Hold | SS and FF, 8 ps uncertainty | met at SS and TT; -8.7 ps at FF on 26 endpoints, worst at an SRAM's write mask pin (-8.7 and -10.2 ps after the second round; -5.6 ps at FF before the ECO) | signoff-e19 (ae797f9) | open |
| Port budgets | cpl 445, req 400, stream and desc 355, AHB 1000 ps | in both SDCs | signoff-w2 (290c81c) | met in the SDC |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | bench-4 (81065e0) | met |
| Jobs of 16, adjacent blocks | 8 in 9 | 2662 and 2660 in 3000 cycles; lost beats traced by cause | bench-5 (a67d4f7) | open |
| Small blocks | up to two a cycle | about 1.1 a cycle (port bound 1.6) | bench small, signoff-w6 (e2b3ad4) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | bench min_rtt, ci-7 (eb83071) | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% (1097 lines, 451 branches), mutants 29 of 30 | function-fill (a67d4f7), signoff-e19 | met |
| SLVT | at most 35% of cells | 4.1% | layout-checks-e19 (ae797f9) | met |
| Utilization | 44% | 43.96% at the outline, 48.4% routed | outline (ede7b5a), signoff-e17 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,277 synthesized, 124,020 placed | layout-checks-e19 (ae797f9) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | layout-checks-e19 (ae797f9) | met |
| Static IR drop | at most 2% per rail | 1.55% (10.9 mV, VSS; VDD 1.52%) | signoff-e19 (ae797f9) | met |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush | layout-checks-e19 (5710870) | met |
| Signal slew | 0.32 ns | no pin over at any corner | signoff-e19 (ae797f9) | met |
| Clock-pin slew | 60 ps at typical | register clock pins pass; 1 tree pin over in the project's check, 73.7 ps (4, worst 115.4 ps, after the second round) | signoff-e19 (ae797f9), layout-checks-e19 | open |
| Port register skew | near the mean clock arrival | every port register within the limit (9 over after the second round) | signoff-e19 (ae797f9) | met |
| DRC and LVS | pass | LVS pass; 399 router rule violations, 108 DRC corner spacings and 2 M4 spacings after the held routes (none before the ECO) | signoff-e19 (ae797f9) | open |
| Second revision | 48%, pins frozen | routed clean ahead of any ECO: 0 moved pins on the south, east and west edges, north pins 19.44 um lower in order, 0 moved macros; 25 sign-off groups pass (routing, drc, ir 1.64%); setup -6.7 ps, hold -4.0 ps, 213 slew pins and 5 clock pins open; no ECO round yet | shrink-route-19 (7ffe9d3), signoff-s19 (5220bb7) | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 24 groups pass; clocks failed only on its pending row, which nothing under it fails and which is now removed; routing, drc and slack open | signoff-e19 (ae797f9) | open |

## 2 Status

**Not signed off.** The newest layout is the routed base layout of the RTL
of commit a67d4f7 (run route-11) after three ECO rounds: the first (run
eco-14), a second on the first's extracted wires (run eco-17) and a third
that leaves the clock as routed and only makes slow clock drivers stronger
(run eco-19, 41 minutes). Its sign-off (run signoff-e19, with `--record`)
ends SIGNOFF FAIL: 24 groups pass, and clocks failed only because its
pending row `dte:clocks` had nothing under it left to fail (the row is
removed). Slack, routing and drc are open, for two causes found in the
records:

- The first two rounds time the clock nets that they edit as wire loads
  without resistance (run rc-probe-19: hold at SS read 20.4 ps better than
  extracted). The third round's estimate agreed with its layout on hold,
  which is now met at SS and TT, and port skew and register clock slew
  pass; but the first round's buffers on the root's input and behind a
  completion gate copy still make the launch of 3 endpoints late (setup
  -11.8 ps), and 26 hold endpoints at FF, the worst at an SRAM's write
  mask pin, were left by the hold repair (-8.7 ps).
- The held route, which routes only the changed nets around the others
  held as fixed wiring, does not apply the corner spacing and end-of-line
  rules between its new wires and the held wiring, and the next round's
  holding keeps a round's violations: 399 router rule violations and 110
  DRC spacings. A repair of the held nets at the router checker's markers
  left more than it found (run eco-18), so no repair works yet.

The second revision `dte_shrink` is routed clean ahead of its ECO rounds
(run shrink-route-19): its frozen pins and macros compare clean with the
base, and its sign-off (signoff-s19) passes 25 groups, with setup, hold,
signal slew and clock slew left for its ECO. The hand-off views of the
base's layout of record are built (run views-e19); the SDC check misses
its 2 ps tolerance at SS in `func` by 0.29 ps (views-check-e19).

Closed: the outline, RTL freeze, coverage, the workload rate, the head
latency, layers and reserved tracks, scan, signal slew, IR drop, LVS,
power, the formal checks, the hand-off SDCs and the timing models.

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:slack` | setup at SS and hold at FF after the third ECO round (signoff-e19) |
| `dte:routing`, `dte:drc` | rule violations between held and newly routed nets of the held routes (signoff-e19) |
| `clock_checks` | 1 core tree pin over 60 ps at typical (own check, layout-checks-e19) |
| `views_sdc` | the hand-off `func` SDC 2.29 ps from the project's at SS, over the 2 ps tolerance (own check, views-check-e19) |
| `eco_stage` | no clean ECO round; the third took 41 minutes, the second 47, the first about 70 |
| `jobs16_rate`, `adjacent_rate`, `small_block_rate` | rates under target |
| `second_revision` | routed, no ECO round, sign-off open (shrink-route-19, signoff-s19) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | no `make signoff` from an empty build folder yet (stages add up to about 8 h 30 min) |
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
In a fresh clone of commit d34d8e1 with an empty HOME it gave 10 passed, 0
failed in 24 minutes, alone on the machine (run ci-19).

Other targets are `make signoff` (every stage to the third ECO round's GDS and the
views, then sign-off, the project's layout and view checks), `make eco2` and `make eco3` (the second and third ECO rounds), `make bench`,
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
