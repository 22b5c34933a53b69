# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/route-20.png" width="360" alt="Routed base layout">

*Routed base layout of the present RTL (run route-20).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the routed base layout of the RTL of commit f229867
(runs route-20 and signoff-b20, whose figures `runs/signoff.csv` holds)
unless another run is named.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | +9.3 ps at SS, +110.7 ps at TT, +166.6 ps at FF | signoff-b20 (d087a1f) | met |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | met at every corner | signoff-b20 (d087a1f) | met |
| Hold | SS and FF, 8 ps uncertainty | +3.8 ps at SS, +0.9 ps at FF, both modes | signoff-b20 (d087a1f) | met |
| `scan_en` in shift | 2.0 ns outside, timed in `shift` | +1,965 ps setup at SS; window in the integration notes | signoff-b20 (d087a1f) | met |
| Port budgets | cpl 445, req 400, stream and desc 355, scan 355, AHB 1000 ps | in both SDCs, sign-off holds the scan ports to 355 ps | signoff-b20 (d087a1f) | met |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | bench-4 (81065e0), signoff-b20 | met |
| Adjacent blocks, jobs of 16 | 8 in 9 at a 253-cycle round trip | 32000 in 36000 at every page alignment and line order, and for jobs of 16 adjacent or separate blocks (31,635 to 31,998 before the change) | bench-6 (14b28e2) | met |
| Small blocks | up to two a cycle | about 1.1 a cycle (port bound 1.6) | bench small, signoff-w6 (e2b3ad4) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | bench min_rtt, signoff-b20 | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% of lines and branches, mutants 29 of 30 | function-20, signoff-b20 (d087a1f) | met |
| SLVT | at most 35% of cells | 3.6% (4,730 of 132,777 cells) | layout-checks-20 (d087a1f) | met |
| Utilization | 44% | 43.96% at the outline, 49.6% after global route | outline (ede7b5a), route-20 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,507 synthesized, 141,645 placed after global route | route-20 (f229867) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | layout-checks-20 (d087a1f) | met |
| Static IR drop | at most 2% per rail, 4 mW per 64x256 macro and 1 mW for the 128x64 | 1.52% (10.7 mV) on VDD and VSS, with 80.2 mW of macro power, since sign-off adds those figures to each macro's own power | signoff-b20 (d087a1f) | met under the heavier load |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush | layout-checks-20 (d087a1f) | met |
| Signal slew | 0.32 ns | no pin over, worst 306 ps at SS | signoff-b20 (d087a1f) | met |
| Clock-pin slew | 60 ps at typical | 23 of 24,410 register clock pins over, worst 74.5 ps; 27 core and 1 fabric tree pins over in the project's check, worst 107.6 ps | signoff-b20 (d087a1f), layout-checks-20 | open |
| Port register skew | near the mean clock arrival | 17 of 1,351 core port registers over at SS, worst 64.2 ps against 44.4 ps; TT, FF and fabric pass | signoff-b20 (d087a1f) | open |
| DRC and LVS | pass | 0 router rule violations, DRC deck and LVS pass | signoff-b20 (d087a1f) | met |
| Second revision | 48%, pins frozen | 48.01% at the outline, 54.26% routed; pins and macros compared clean against the base; 0 router rule violations, DRC, LVS and IR (1.53%) pass; setup -51.3 ps at SS on 8 endpoints, 4 pins up to 329.1 ps of slew at SS, the fabric reset synchronizer 182.3 ps from the fabric mean | shrink-route-21 (7d06ef0), signoff-s21 (ef75ac4) | open |
| Sign-off | SIGNOFF PASS | `dte`: SIGNOFF FAIL, 24 groups pass, clocks fails (slack, routing and drc failed only on pending rows since removed); `dte_shrink`: SIGNOFF FAIL, 25 groups pass, slack, clocks and electrical fail, frozen open | signoff-b20 (d087a1f), signoff-s21 (ef75ac4) | open |

## 2 Status

**Not signed off.** The newest layout is the routed base layout of the
RTL of commit f229867, which sends a read's assembled lines at once while
tags are short (run route-20, no ECO round). Its sign-off (run
signoff-b20, with `--record`) ends SIGNOFF FAIL: 24 groups pass, setup,
hold, signal slew, routing, DRC, LVS and IR drop are met, and slack,
routing and drc failed only because their pending rows had nothing under
them left to fail (the rows are removed). The clocks group fails: the
tree stage aligns the port registers and splits slow clock nets on the
placement estimate, and on extracted wires 17 core port registers are
over the skew limit at SS and 23 register clock pins over 60 ps at TT.

The second revision `dte_shrink` is laid out on the same RTL and netlist
(run shrink-route-21, no ECO round), and its pins and macros compare clean
against the base's layout. Its sign-off (run signoff-s21, with
`--record`) ends SIGNOFF FAIL: 25 groups pass, routing, DRC, LVS, IR drop
and hold at every corner among them. Setup misses by 51.3 ps at SS on 8
endpoints and 4 pins are over the slew limit at SS (worst 329.1 ps), all
on the reorder buffer's line and forward data paths, where the detailed
route lengthened the wires behind weak drivers after global route's
repair read -0.21 ps. In the clocks group the core port registers pass,
and the fabric reset synchronizer's first register is 182.3 ps after the
fabric mean at SS (limit 100 ps), with a clock pin slew of 102.0 ps at
TT. Frozen logic stays open on the rebuilt scan chains.

The hand-off views of both revisions are built from these layouts (runs
views-20 and views-s21). The base's view checks pass: the models within
0.24 ps of the block and the SDCs within 1.956 ps of the project's at
every corner (run views-check-20), and so do the shrunk revision's: the
models within 0.24 ps and the SDCs within 1.795 ps (run views-check-s21).

Closed: the outline, RTL freeze, coverage, the stream, adjacent-block and
short-job rates, the head latency, layers and reserved tracks, scan, DRC,
LVS, power, the formal checks, the pin comparison, the hand-off SDCs and
the timing models in both revisions, and in the base also timing at every
corner in both modes, signal slew and IR drop (the shrunk revision's IR
drop passes too). The IR drop is judged with more macro power than the
requirements assume (pending row `ir_macro_power`).

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:clocks` | port skew at SS and clock pin slew at TT (signoff-b20) |
| `clock_checks` | tree pins over 60 ps at typical (own check): base 27 core and 1 fabric (layout-checks-20), shrunk 16 core and 19 fabric (layout-checks-s21) |
| `small_block_rate` | small blocks at about 1.1 a cycle |
| `dte_shrink:slack` | setup -51.3 ps at SS on 8 endpoints of the shrunk revision (signoff-s21) |
| `dte_shrink:electrical` | 4 pins over the slew limit at SS, worst 329.1 ps (signoff-s21) |
| `dte_shrink:clocks` | the fabric reset synchronizer 182.3 ps from the fabric mean at SS, 5 clock pins over 60 ps at TT (signoff-s21) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | no `make signoff` as one command from an empty build folder (stages took 4 h 42 min as separate commands) |
| `retained_line` | the retained-line path is unreachable, so never exercised |
| `ir_macro_power` | the locked macro power is added to each macro's own, so IR drop is judged at 80.2 mW of macro power, not the requirements' 41 mW |

No row is a `tool:` row (a fault of the sign-off command). The project's
SDCs source the sign-off command's SDC helper at its installed path, as
its documentation gives; the SDCs that `make views` hands to integration
stand alone. The runs are in the run list (`runs/`), and the RTL changes
since freeze in Cosenza-DTE Changes after RTL Freeze.

The three ECO rounds of the previous RTL's layout (runs eco-14, eco-17 and
eco-19) are not part of the build. Their rules are in `flow/eco.mk`, which
no target includes, and their scripts stay in `flow/` (`eco.tcl`,
`eco_edits.tcl`, `eco_route.tcl`, `eco_check.tcl`, `eco_hold.py`,
`eco_free.py`, `eco_restore.py`, `wire_shapes.py`). They ran at commit
f1de29c, where `make eco3` built all three rounds on the routed layout of
the RTL of commit a67d4f7.

## 3 Build and test

The test command is `make ci`, which the CI script `.ci/run` runs. It runs
Verilator lint, `signoff run --only lock,design,bench,coverage,mutants`, the
four-state check, the flow through placement with its checks, and `signoff
run --early` on the placed database, then prints `ci: N passed, N failed`.
In a fresh clone of commit d087a1f with an empty HOME it gave 10 passed, 0
failed in 19 minutes, beside the sign-off run (run ci-20).

Other targets are `make signoff` (every stage to the routed layout's GDS
and the views, then sign-off, the project's layout and view checks), `make
bench`, `make xcheck`, the flow stages (`make synth` to `make final`), `make
views` (GDS, netlist, abstract, pin file, late and early Liberty and SPEF
at SS, TT and FF, and a standing-alone SDC for each mode; `REVISION`
selects the revision), `make views-check`, `make layout-checks`, `make
corner-slack` (the flow's unclamped slack per corner), `make model` (the
protocol models, outside CI), the shrunk revision's stages (`make
shrink-floorplan` to `make shrink-signoff`) and the pin comparison of both
revisions (`make pins`, `make pins-selftest`).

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
| `flow/` | ORFS configuration and the floorplan, macro, pin, power-grid, scan, clock-tree, routing and view hooks; the earlier layout's ECO rounds |
| `signoff/` | sign-off configuration, locked limits and open items |
| `model/` | Murphi models of the host port and the tag-ring pipeline |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
| `scripts/` | CI steps and the project's own checks |

`build/` is never committed. `make` rebuilds every result from the
committed files.
