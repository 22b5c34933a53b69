======================================================
Run views-b4: late and early timing models, checked
======================================================

1 Setup
=======

``make -j2 views``, ``make -j2`` of the nine view checks, then ``make views-check`` and ``make
views-selftest``, at commit c6cf176, with ``REVISION_RESULTS`` and ``REVISION_ODB`` pointing at the
base revision's final results of the routed ECO layout (the layout of runs route-4 and signoff-w6, as
in run views-b2). Every session ran on one thread. A Liberty session, which writes the late and the
early model of one corner, took about 10 minutes and 1.8 GB, most of it in the seven readings of the
SPEF.

The GDS, netlist, abstract, pin file and both SDCs are byte for byte those of run views-b2, and the
SPEF files differ from them in the ``*DATE`` line only. The new models are given in the following
table, from ``build/views/dte/dte.sha256``.

================  =========  ====================================================================
File              Size       SHA-256
================  =========  ====================================================================
dte_ss_late.lib   1,173,929  5f78e9433b283b7edea4c8b6bc23a6e8f8edefa8c354d679a17992a9f9c9c062
dte_ss_early.lib  1,173,926  d07c39a4d5218f73e074806770a65f8515724335aedfd817a317591daeb5ac1f
dte_tt_late.lib   1,173,033  937ff1a354a177f6e6d445a5654e02cf0991d9a47e34b1cfc0c6e78daac99306
dte_tt_early.lib  1,173,033  372b2ec1f59d6ed6e60f6be08bef46c448ee7762a539a1810b0c4db6857e705d
dte_ff_late.lib   1,170,527  f5cb7d8fb58ea7f349792b7256257fef6e17c2f93b3a697027433c06882eb5e3
dte_ff_early.lib  1,170,525  0217929ac8a98e8a0eca048042b3fe91f1f6d309d22bb00103fd6041847aa215
================  =========  ====================================================================

2 Cause
=======

OpenSTA's ``write_timing_model`` (its ``MakeTimingModel`` class, read in the OpenSTA sources)
collects the late and early arrival at each output but builds the clock-to-output table from the late
one alone, so the model had no early figure. It then takes the arrival at the port without the SDC's
load and adds the load dependence of the output's driving cell, as if the load sat at the driver.
``req_valid`` is driven by a ``BUFx12f`` through a long wire, and the block's own path shows the load
behind it::

      25.63   35.34   38.66  628.83 ^ wire13251/Y (BUFx12f_ASAP7_75t_L)    no external load
              80.14   23.57  652.40 ^ req_valid (out)
      30.63   39.78   38.72  628.89 ^ wire13251/Y (BUFx12f_ASAP7_75t_L)    SDC's 5 fF
             103.67   31.33  660.22 ^ req_valid (out)

The 5 fF adds 7.8 ps at the port, nearly all of it in the wire, while the model of run views-b2 added
2.3 ps at the driver. That left it 5.5 ps short for a rising output at SS, and up to 6.2 ps at FF.

3 Fix
=====

``flow/views.tcl`` still writes ``write_timing_model``'s model for the pins, the input arcs and the
clock tree arcs, and then fills every clock-to-output table from the block's own late and early
arrival and slew at the port, with the derates removed and an external load of 0, 2, 4, 8, 16, 32 and
64 fF at every output in turn. The late figures go into ``NAME_CORNER_late.lib`` and the early ones
into ``NAME_CORNER_early.lib``, both from the same session with only that corner loaded.

A first trial changed ``set_load`` at the ports of one timed session and read the arrivals back. They
did not follow the load (``req_valid`` read 660.222 ps at 0 to 16 fF after timing at 5 fF), even after
``sta::delays_invalid``, because OpenSTA keeps a net's reduced parasitics once computed. A related
OpenSTA bug report, "Output-port external load changes don't invalidate the driver delay (stale
timing)", describes the same symptom. Reading the SPEF again after each ``set_load`` gave the arrivals of a fresh session at 5 and
16 fF to the last digit (660.222 and 677.432 ps at ``req_valid``), so the recipe does that.

The model check reads the two models with ``read_liberty -max`` and ``-min``. Its selftest plants a
late arc 20 ps longer at ``stream_valid`` and an early arc 20 ps longer at ``desc_ready``, and it passes
only if each fails in its own analysis and not in the other.

4 Results
=========

The model check's largest differences, block against model over all 1,440 compared ports, are given
in the following table.

======  ========================  ============================  ==============  ===============
Corner  Late, views-b2            Early, views-b2               Late, views-b4  Early, views-b4
======  ========================  ============================  ==============  ===============
SS      5.81 ps (``req_valid``)   27.71 ps (``scan_out[35]``)   0.23 ps         0.23 ps
TT      6.05 ps (``req_valid``)   19.47 ps (``scan_out[43]``)   0.16 ps         0.17 ps
FF      6.21 ps (``req_valid``)   14.87 ps (``scan_out[43]``)   0.11 ps         0.11 ps
======  ========================  ============================  ==============  ===============

The check printed at SS::

    req_valid      ss     clock-to-output late        660.2      660.2
    req_valid      ss     clock-to-output early       641.6      641.6
    largest hold/fall  difference   0.23 ps at scan_out[2]
    PASS model: 1440 ports at ss within 5.0 ps of the block, largest difference 0.23 ps (scan_out[2] setup/fall)
    PASS model: 1440 ports at tt within 5.0 ps of the block, largest difference 0.17 ps (req_addr[37] hold/fall)
    PASS model: 1440 ports at ff within 5.0 ps of the block, largest difference 0.11 ps (req_addr[37] setup/fall)

The six SDC checks passed with the figures of run views-b2 (largest difference 1.780 ps, ``func`` at
SS). The selftests printed::

    FAIL model: desc_ready hold/rise: model slack 641.890 ps, block 621.986 ps
    FAIL model: stream_valid setup/rise: model slack 285.279 ps, block 305.209 ps
    check_view_model: selftest PASS
    check_view_sdc: selftest PASS

Three probes at SS were run by hand with the check's own sessions. With the late model read for both
analyses, the check fails as in run views-b2 (1,388 differences over 5 ps, largest 27.83 ps of hold at
``scan_out[35]``). With 12 fF at every output instead of 5 fF, between the load points 8 and 16 fF,
it passes with a largest difference of 0.31 ps. With 4 fF, a load point of the tables, the largest
difference is 0.00 ps, so the differences at 5 and 12 fF are those of the interpolation between load
points.

Run views-b5 started the self test from an empty views folder on the same layout, after the view
tables and models were given temporary names until complete. It stopped at the model side for want of
the SS models, which the target did not list among its inputs. With the models and the functional
SDC listed, the second start built them and both self tests passed with the figures above.

5 Not run
=========

The check covers the SDC's load alone, and the 12 fF probe is not part of ``make views-check``. The
input slew at the clock pins is ideal in the block, the model and the check alike, so a parent's
clock slew is not covered. The models were not read by a parent other than the check's wrapper, and
``define_scene`` with ``-liberty_min`` and ``-liberty_max`` was not tried. The second revision's views
were not built, since its layout does not exist yet.
