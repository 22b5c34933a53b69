=========================================================================
Run vt-25: threshold swaps on the layouts of route-22 and shrink-route-24
=========================================================================

1 Setup
=======

The swap script ``flow/vt_swap.tcl`` of commit f4a45fe, with the settings
of the "Threshold swaps" section of ``flow/config.mk`` at that commit
(setup margin 3 ps, hold margin 1.5 ps, clock pins 58 ps, data pins
300 ps, 4 threads), ran on the final databases and extractions of runs
route-22 (base) and shrink-route-24 (shrunk revision), in ``func`` and
then in ``shift``, in a scratch folder outside the make build. The
machine that held its logs and databases was replaced before they were
copied, so this record gives only the figures that were read off the
stage's reports at the time, and no sign-off ran on either result.

2 Results
=========

The results are given in the following table. Slack is the worst over
SS, TT and FF; clock pins are register clock pins over 58 ps at the
worst corner.

==========================  ===================================  ===================================
Figure                      Base (route-22)                      Shrunk (shrink-route-24)
==========================  ===================================  ===================================
Setup before, after         -5.4 ps, +2.4 ps                     -27.2 ps, +2.4 ps
Hold after                  +2.6 ps (from -1.4 ps)               +3.9 ps
Swaps kept in ``func``      5                                    9
Swaps kept in ``shift``     0                                    0
Slew pins after             none over                            none over (``_102714_`` NOR2x1
                                                                 swapped for ``_102715_/B``)
Clock pins after            10 over 58 ps                        66 over 58 ps (two brought
                                                                 within it by swaps of
                                                                 ``cts_clock_clone_151`` and
                                                                 ``cts_clock_clone_154``)
==========================  ===================================  ===================================

The base's five swaps were the buffers ``place16061`` (BUFx2) and
``place15011`` (BUFx5) on the setup paths, and ``clkbuf_1_0__f_`` and
``clkbuf_0_u_coalesce.g_line[0].line_clk_split5`` (BUFx12) and the clock
gate ``u_coalesce.g_line[0].u_gate.u_cell_split5`` (ICGx1) on the capture
clock of the hold miss. Among the base's ten clock pins left over 58 ps
are the fabric reset synchronizer's three registers (``p1`` 109.7 ps,
``release_meta`` 135.8 ps and ``release_sync`` 84.8 ps at SS), whose
clock nets no leaf swap brings within the limit.

3 Not run
=========

The swapped databases were not signed off, and no final report, views or
layout checks were made from them. Run route-26 builds the base's swap
stage with ``make`` from an empty build folder; the shrunk revision's
stage has not run in a make build.
