# Cosenza-DTE

Cosenza-DTE is the indexed-block datatype engine of an 800G HPC NIC, one
instance per 400G port. It fetches each job's list of (displacement,
length) pairs from host memory, merges the blocks into reads of one to four
64-byte lines, puts the completions back in list order and packs the bytes
into a dense 512-bit stream. The block is implemented flat in ASAP7 at
1.125 GHz with OpenROAD-flow-scripts, with eleven SRAM macros in two rows.

<img src="runs/route-22.png" width="360" alt="Routed base layout">

*Routed base layout of the present RTL (run route-22; run route-26 rebuilt it byte for byte, and its threshold swaps leave the picture unchanged).*

## 1 Targets and measured results

The following table gives the specification's targets and the measured
figures, each with its run (records in `runs/`) and that run's commit.
Layout figures are of the base layout of the RTL of commit 2feab6e after
its threshold swaps (runs route-26 and signoff-b26, whose figures
`runs/signoff.csv` holds; the routed layout is that of run route-22)
unless another run is named.

| Target | Specification | Measured | Run (commit) | Status |
|---|---|---|---|---|
| Setup, core_clk | 888.8 ps at SS, 27 ps uncertainty | +2.4 ps at SS after 5 threshold swaps (-5.4 ps on 2 endpoints before, signoff-b22); met at TT and FF | signoff-b26 (fc9d7ec) | met, small margin |
| Setup, fabric_clk | 2.0 ns, 60 ps uncertainty | met at every corner | signoff-b26 (fc9d7ec) | met |
| Hold | SS and FF, 8 ps uncertainty | +19.0 ps at SS, +16.5 ps at TT, +2.6 ps at FF in both modes (-1.4 ps at FF before the swaps, signoff-b22) | signoff-b26 (fc9d7ec) | met, small margin |
| `scan_en` in shift | 2.0 ns outside, timed in `shift` | +1,988 ps setup at SS (signoff-b22); the worst setup path of `shift` has +1,986 ps at SS in signoff-b26; window in the integration notes | signoff-b22 (7335a6e), signoff-b26 (fc9d7ec) | met |
| Port budgets | cpl 445, req 400, stream and desc 355, scan 355, AHB 1000 ps | in both SDCs, sign-off holds the scan ports to 355 ps | signoff-b22 (7335a6e) | met |
| Stream rate | 8 beats in 9 cycles | 31999 in 36000 (0.88886) | function-27 (31d295f) | met |
| Adjacent blocks, jobs of 16 | 8 in 9 at a 253-cycle round trip | 32000 in 36000 at every page alignment and line order, for jobs of 16 adjacent or separate blocks, at `LIMIT_LINES` 1 with the host at 253 and 252 cycles and at `LIMIT_LINES` 2 (31,763 and 31,882 at `LIMIT_LINES` 1 on the previous arbiter) | bench-7 (2feab6e), function-27 (31d295f) | met |
| Small blocks | up to two a cycle | 2232 in 2000 cycles, about 1.1 a cycle (port bound 1.6) | function-27 (31d295f) | open |
| Head line to first beat | at most 8 cycles | 8 cycles | function-27 (31d295f) | met, no margin |
| Coverage | 90% of lines and branches (sign-off bar) | 100% of lines and branches, mutants 29 of 30 and 20 of 20 in control logic (`meta_ren` stuck at 1 survives) | function-27 (31d295f) | met |
| SLVT | at most 35% of cells | 3.6% (4,707 of 132,243 cells, 5 of them from the threshold swaps) | layout-checks-26 (fc9d7ec) | met |
| Utilization | 44% | 43.96% at the outline, 50% after global route | outline (ede7b5a), route-22 | met at the outline |
| Outline | about 1.4:1, long side east-west | 321.408 x 230.310 um | outline (ede7b5a) | met |
| Size | about 50,000 cells, 11 SRAM macros | 100,400 synthesized, 132,243 standard cells routed | route-22 (2feab6e) | estimate corrected (synth-1) |
| Layers | signals to M7, supplies on M8 and M9, every third M7 track free | none above M7 or on a reserved track | layout-checks-26 (fc9d7ec) | met |
| Static IR drop | at most 2% per rail, 4 mW per 64x256 macro and 1 mW for the 128x64 | 1.61% on VDD and 1.65% on VSS, with the locked macro power added to each macro's own, as in run signoff-b20 (80.2 mW) | signoff-b26 (fc9d7ec) | met under the heavier load |
| Scan | full scan, chains of at most 500 flops | 52 chains, longest 483, all flush (scan shift run after the bench's SLVT clock gate models were added) | layout-checks-26 (eb1eb57) | met |
| Signal slew | 0.32 ns | no pin over, worst 316.5 ps at SS | signoff-b26 (fc9d7ec) | met |
| Clock-pin slew | 60 ps at typical | 7 of 24,410 register clock pins over, worst 133.6 ps at the fabric reset synchronizer; 12 core and 4 fabric tree pins over in the project's check, worst 133.6 ps | signoff-b26 (fc9d7ec), layout-checks-26 | open |
| Port register skew | near the mean clock arrival | 0 over at every corner, core 36.8 ps at SS against 44.4 ps, fabric 60.5 ps against 100 ps | signoff-b22 (7335a6e); passes again in signoff-b26 | met |
| DRC and LVS | pass | 0 router rule violations, DRC deck and LVS pass | signoff-b26 (fc9d7ec) | met |
| Second revision | 48%, pins frozen, every target above | on its layout before the threshold swap stage, which has not been built for it (a trial read +2.4 ps of setup and the slew pin within 300 ps, vt-25): 48.01% at the outline, 54% routed; pins and macros compared clean against the base (pins-24); 0 router rule violations, DRC, LVS and IR (1.66%) pass; hold met at every corner; setup -27.2 ps at SS on 5 endpoints; 1 pin at 320.8 ps of slew at SS; the fabric reset synchronizer 118.2 ps from the fabric mean at SS; 36 core and 2 fabric tree pins over 60 ps | shrink-route-24 (344aefe), signoff-s24 (9b430fa), layout-checks-s24 | open |
| Sign-off | SIGNOFF PASS | `dte`: SIGNOFF FAIL, 26 groups pass, slack fails only on its pending row, which asked to be removed and is, clocks open; `dte_shrink`: SIGNOFF OPEN, 25 groups pass, slack, electrical, clocks and frozen open on their pending rows | signoff-b26 (fc9d7ec), signoff-s24 (9b430fa) | open |

## 2 Status

**Not signed off.** The base layout is the routed layout of the RTL of
commit 2feab6e, whose request arbiter sends the assembled lines of a read
in every cycle with a free tag, after a threshold swap stage that gives 5
LVT cells their SLVT twins of the same outline and pins, so that no cell
or wire moves (Cosenza-DTE Specification, section 9.10). `make -j3
signoff SIGNOFF_FLAGS=--record` built it from an empty build folder as one
command in 5 h 02 min (runs route-26 and signoff-b26), and the routed
layout repeats run route-22 exactly. Its sign-off ends SIGNOFF FAIL only
because the pending row of slack had nothing left to excuse: setup has
+2.4 ps at SS and hold +2.6 ps at FF, against -5.4 ps and -1.4 ps before
the swaps, and that row is now removed. Routing, DRC, LVS, IR drop, slew,
port skew and the function groups pass. The clocks group stays open on 7
register clock pins over 60 ps at TT, worst the fabric reset
synchronizer's at 133.6 ps, which no driver swap brings within the limit.
Within that command the project's scan shift check could not compile the
swapped netlist, whose clock gate `ICGx1_ASAP7_75t_SL` had no model in its
bench; with the models added (commit eb1eb57) it flushes all 52 chains
and its selftest still fails the swapped chains (run layout-checks-26).
No ECO round that moves a cell or a wire has been made on this layout.

The second revision `dte_shrink` is laid out on the same RTL (run
shrink-route-24, no ECO round), and its pins and macros compare clean
against the base's routed layout of run route-22 (run pins-24). Its
sign-off (run signoff-s24, with `--record`) ends SIGNOFF OPEN, every
failure on a pending row. Routing, DRC, LVS, IR drop, equivalence and
hold at every corner pass. Setup misses by 27.2 ps at SS on 5 endpoints,
all behind the repair buffer tree of `u_rob.lookup_tag[0]`, and one pin
is 0.8 ps over the slew limit at SS. The fabric reset synchronizer's first
register is 118.2 ps after the fabric mean at SS (limit 100 ps), with a
clock pin slew of 156.6 ps at TT. Frozen logic stays open on the rebuilt
scan chains. Those figures are of the layout before the threshold swap
stage, which the revision's sign-off configuration now reads
(`shrink_vt`) and which has not been built for it: a trial of the stage's
script on that layout read +2.4 ps of setup and the slew pin within
300 ps with 9 swaps (run vt-25), not signed off. Its stages up to global
route were run again beside the base's (run shrink-grt-26), but its
detailed route, about 3 h 29 min at 48 GB, cannot run beside the base's
and did not fit after it. An ECO route in this flow sweeps the whole die
at about 47 GB (runs route-5 and eco-17), so it takes as long as a new
route and cannot run beside one.

The hand-off views of the base are built from its swapped layout (run
views-26), and their checks pass the timing models at every corner
(within 0.22, 0.15 and 0.11 ps at SS, TT and FF) and the SDCs at every
corner in both modes (largest differences 0.862, 1.392 and 1.125 ps, run
views-check-26). The views of the shrunk revision are of its layout
before the swap stage (runs views-s24 and views-check-s24, within
0.26 ps). Each SDC difference is the clock arrival offset between the
SDC's one reference register for all corners and sign-off's register at
that corner, and the check allows that measured offset plus 0.1 ps.

Closed: the outline, RTL freeze, coverage, the stream, adjacent-block and
short-job rates, the head latency, layers and reserved tracks, scan, DRC,
LVS, power, IR drop and the formal checks, and in the base also setup,
hold, port skew and signal slew. The IR drop is judged with more macro power than the
requirements assume (pending row `ir_macro_power`).

Each open item is a row of `signoff/pending` with its figure:

| Row | Open item |
|---|---|
| `dte:clocks` | 7 register clock pins over 60 ps at TT, worst 133.6 ps at the fabric reset synchronizer (signoff-b26) |
| `clock_checks` | tree pins over 60 ps at typical (own check): base 12 core and 4 fabric (layout-checks-26), shrunk 36 core and 2 fabric (layout-checks-s24) |
| `small_block_rate` | small blocks at about 1.1 a cycle |
| `dte_shrink:slack` | setup -27.2 ps at SS on 5 endpoints of the shrunk revision before its swap stage (signoff-s24); +2.4 ps in a trial of the stage (vt-25), not signed off |
| `dte_shrink:electrical` | 1 pin over the slew limit at SS, 320.8 ps (signoff-s24); within 300 ps in a trial of the swap stage (vt-25), not signed off |
| `dte_shrink:clocks` | the fabric reset synchronizer 118.2 ps from the fabric mean at SS, 30 clock pins over 60 ps at TT, worst 156.6 ps (signoff-s24) |
| `dte_shrink:frozen:logic` | frozen logic against rebuilt scan chains, which cannot both hold |
| `clean_rebuild` | the base's `make -j3 signoff` ran as one command from an empty build folder in 5 h 02 min (route-26, signoff-b26); the shrunk revision's `make shrink-signoff` has not, its detailed route taking 3 h 29 min more |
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
In a fresh clone of commit fc9d7ec with an empty HOME it gave 10 passed, 0
failed in 24 minutes at the lowest scheduling priority, beside the base's
detailed route (run ci-26).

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
