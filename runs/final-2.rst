=====================================================
Run final-2: final report and GDS of the changed RTL
=====================================================

``make final`` on the routed database of run route-2 (commit 838c27e, RTL
of commit c4e6586), 8 threads, 17 minutes: density fill, extraction, the
stock final report with the project's post-report hook, and the GDS. The
picture ``runs/route-2.png`` is the stock final report's routing view
(``final_routing.webp.png``), copied unchanged.

Timing with the extracted parasitics, from the post-report hook's corner
report (``6_final_corners.rpt``, SPEF read for each corner)::

    slow  setup wns     -25.0 ps  tns       -191.5 ps
    slow  hold  wns       0.0 ps  tns          0.0 ps
    fast  setup wns       0.0 ps  tns          0.0 ps
    fast  hold  wns      -3.8 ps  tns        -32.9 ps

The worst setup path, from the stock report (``6_finish.rpt``), runs from
``u_tag_ring.head_valid[0]`` to ``u_rob.forward_data[363]``, a register
behind a copy of the forward gate (``u_rob.u_forward_gate.u_cell_split16``)::

    1346.42 ^ u_rob.forward_data[363]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -27.00 1319.42   clock uncertainty
    -46.77 1272.65   library setup time
                                -25.00   slack (VIOLATED)

The stock report's worst hold path, read with one SPEF for both corners,
is -6.79 ps from ``u_rob.cpl_data_q[470]`` to ``u_rob.g_pool[0].data_q[470]``;
the corner report above reads -3.8 ps.

Size: 132,351 standard cells, 19,261 um2, 48.19% of the core with the
macros. The flow's own drop estimate at SS with stock activity, fed at
every M9 shape: VDD 4.44% (28.00 mV), VSS 4.48% (28.23 mV); it is not the
sign-off figure.

Against run final-1 (the RTL before the change): setup -25.0 ps against
-54.3 ps, hold -3.8 ps against -3.4 ps. The gate enables fed from ports,
which were the 19 worst endpoints of final-1, are gone.
