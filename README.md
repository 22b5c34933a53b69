# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/route-22.png" width="360" alt="Routed base layout">

*Routed base layout of the present RTL (run route-22).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the routed base layout of the RTL of commit 2feab6e
(runs route-22 and signoff-b22, whose figures `runs/signoff.csv` holds)
unless another run is named.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | -5.4 ps at SS on 2 endpoints, +126.2 ps at TT, +179.1 ps at FF | signoff-b22 (7335a6e) | open |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | met at every corner | signoff-b22 (7335a6e) | met |
| Hold | SS and FF, 8 ps uncertainty | +20.7 ps at SS; -1.4 ps at FF on one scan input, both modes | signoff-b22 (7335a6e) | open |
| `scan_en` in shift | 2.0 ns outside, timed in `shift` | +1,988 ps setup at SS; window in the integration notes | signoff-b22 (7335a6e) | met |
| Port budgets | cpl 445, req 400, stream and desc 355, scan 355, AHB 1000 ps | in both SDCs, sign-off holds the scan ports to 355 ps | signoff-b22 (7335a6e) | met |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | function-24 (976727b) | met |
| Adjacent blocks, jobs of 16 | 8 in 9 at a 253-cycle round trip | 32000 in 36000 at every page alignment and line order, for jobs of 16 adjacent or separate blocks, at `LIMIT_LINES` 1 with the host at 253 and 252 cycles and at `LIMIT_LINES` 2 (31,763 and 31,882 at `LIMIT_LINES` 1 on the previous arbiter) | bench-7 (2feab6e), function-24 (976727b) | met |
| Small blocks | up to two a cycle | 2232 in 2000 cycles, about 1.1 a cycle (port bound 1.6) | function-24 (976727b) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | function-24 (976727b) | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% of lines and branches, mutants 29 of 30 and 20 of 20 in control logic (`meta_ren` stuck at 1 survives) | function-24 (976727b) | met |
| SLVT | at most 35% of cells | 3.6% (4,702 of 132,243 cells) | layout-checks-22 (7335a6e) | met |
| Utilization | 44% | 43.96% at the outline, 50% after global route | outline (ede7b5a), route-22 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,400 synthesized, 132,243 standard cells routed | route-22 (2feab6e) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | layout-checks-22 (7335a6e) | met |
| Static IR drop | at most 2% per rail, 4 mW per 64x256 macro and 1 mW for the 128x64 | 1.61% on VDD and 1.65% (11.6 mV) on VSS, with the locked macro power added to each macro's own, as in run signoff-b20 (80.2 mW) | signoff-b22 (7335a6e) | met under the heavier load |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush | layout-checks-22 (7335a6e) | met |
| Signal slew | 0.32 ns | no pin over, worst 316.5 ps at SS | signoff-b22 (7335a6e) | met |
| Clock-pin slew | 60 ps at typical | 7 of 24,410 register clock pins over, worst 133.6 ps at the fabric reset synchronizer; 12 core and 4 fabric tree pins over in the project's check, worst 133.6 ps | signoff-b22 (7335a6e), layout-checks-22 | open |
| Port register skew | near the mean clock arrival | 0 over at every corner, core 36.8 ps at SS against 44.4 ps, fabric 60.5 ps against 100 ps | signoff-b22 (7335a6e) | met |
| DRC and LVS | pass | 0 router rule violations, DRC deck and LVS pass | signoff-b22 (7335a6e) | met |
| Second revision | 48%, pins frozen, every target above | 48.01% at the outline, 54% routed; pins and macros compared clean against the base (pins-24); 0 router rule violations, DRC, LVS and IR (1.66%) pass; hold met at every corner; setup -27.2 ps at SS on 5 endpoints; 1 pin at 320.8 ps of slew at SS; the fabric reset synchronizer 118.2 ps from the fabric mean at SS; 36 core and 2 fabric tree pins over 60 ps | shrink-route-24 (344aefe), signoff-s24 (9b430fa), layout-checks-s24 | open |
| Sign-off | SIGNOFF PASS | `dte`: SIGNOFF FAIL, 26 groups pass, slack fails, clocks open; `dte_shrink`: SIGNOFF OPEN, 25 groups pass, slack, electrical, clocks and frozen open on their pending rows | signoff-b22 (7335a6e), signoff-s24 (9b430fa) | open |

## 2 Status

**Not signed off.** The newest base layout is the routed layout of the
RTL of commit 2feab6e, whose request arbiter sends the assembled lines of
a read in every cycle with a free tag (run route-22, no ECO round). Its
sign-off (run signoff-b22, with `--record`) ends SIGNOFF FAIL. Routing,
DRC, LVS, IR drop, slew and the function groups pass. Setup misses by
5.4 ps at SS on 2 endpoints and hold by 1.4 ps at FF on one scan input,
where global route's repair had read +0.23 ps with hold met. Port skew
now passes at every corner. The clocks group stays open on 7 register
clock pins over 60 ps at TT, worst the fabric reset synchronizer's at
133.6 ps. No ECO round has been made on this layout.

The second revision `dte_shrink` is laid out on the same RTL (run
shrink-route-24, no ECO round), and its pins and macros compare clean
against the base's layout (run pins-24). Its sign-off (run signoff-s24,
with `--record`) ends SIGNOFF OPEN, every failure on a pending row.
Routing, DRC, LVS, IR drop, equivalence and hold at every corner pass.
Setup misses by 27.2 ps at SS on 5 endpoints, all behind the repair
buffer tree of `u_rob.lookup_tag[0]`, and one pin is 0.8 ps over the
slew limit at SS. The fabric reset synchronizer's first register is
118.2 ps after the fabric mean at SS (limit 100 ps), with a clock pin
slew of 156.6 ps at TT. Frozen logic stays open on the rebuilt scan
chains. No ECO round has been made on either layout. An ECO route in
this flow sweeps the whole die at about 47 GB (runs route-5 and eco-17),
so it takes as long as a new route and cannot run beside one.

The hand-off views of both revisions are built from their present
layouts (runs views-22 and views-s24). Their checks pass the timing
models at every corner (within 0.22 and 0.26 ps, runs
views-check-22 and views-check-s24) and the SDCs at every corner in both
modes (runs views-check-24 and views-check-s24). Each SDC difference is
the clock arrival offset between the SDC's one reference register for
all corners and sign-off's register at that corner (at most 2.064 ps, at
SS in the base), and the check allows that measured offset plus 0.1 ps.

Closed: the outline, RTL freeze, coverage, the stream, adjacent-block and
short-job rates, the head latency, layers and reserved tracks, scan, DRC,
LVS, power, IR drop and the formal checks, and in the base also port
skew and signal slew. The IR drop is judged with more macro power than the
requirements assume (pending row `ir_macro_power`).

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:slack` | setup -5.4 ps at SS on 2 endpoints and hold -1.4 ps at FF on one scan input (signoff-b22) |
| `dte:clocks` | 7 register clock pins over 60 ps at TT, worst 133.6 ps at the fabric reset synchronizer (signoff-b22) |
| `clock_checks` | tree pins over 60 ps at typical (own check): base 12 core and 4 fabric (layout-checks-22), shrunk 36 core and 2 fabric (layout-checks-s24) |
| `small_block_rate` | small blocks at about 1.1 a cycle |
| `dte_shrink:slack` | setup -27.2 ps at SS on 5 endpoints of the shrunk revision (signoff-s24) |
| `dte_shrink:electrical` | 1 pin over the slew limit at SS, 320.8 ps (signoff-s24) |
| `dte_shrink:clocks` | the fabric reset synchronizer 118.2 ps from the fabric mean at SS, 30 clock pins over 60 ps at TT, worst 156.6 ps (signoff-s24) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | no `make signoff` as one command from an empty build folder (the base's stages took 4 h 44 min as separate commands, the shrunk revision's detailed route 3 h 29 min more) |
| `retained_line` | the retained-line path is unreachable, so never exercised |
| `ir_macro_power` | the locked macro power is added to each macro's own, so IR drop is judged at 80.2 mW of macro power, not the requirements' 41 mW |

No row is a `tool:` row (a fault of the sign-off command). The project's
SDCs source the sign-off command's SDC helper at its installed path, as
its documentation gives; the SDCs that `make views` hands to integration
stand alone. The runs are in the run list (`runs/`), and the RTL changes
since freeze in Cosenza-DTE Changes after RTL Freeze.

The three ECO rounds of an earlier layout (runs eco-14, eco-17 and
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
In a fresh clone of commit e07c8ad with an empty HOME it gave 10 passed, 0
failed in 22 minutes, beside the shrunk revision's view checks (run
ci-24).

Other targets are `make -j3 signoff` (every stage to the GDS of the
layout with its threshold swaps, then side by side the sign-off command,
the views with their checks, the project's layout checks and the
four-state check, each with its log in `build/logs/<revision>`), `make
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
