=====================================
Cosenza-DTE Changes after RTL Freeze
=====================================

RTL freeze is declared at commit ede7b5a, the RTL of every layout run from place-4 to signoff-w1. From
then on an RTL change needs a reason from a report, a review or a failing test. The outline is fixed in
the flow settings (``flow/config.mk``) from the synthesized cell area at RTL freeze, as derived in the
Cosenza-DTE Specification, section 9.1.

Four changes have been made. The first two each take a late path out of the enable of a clock gate.
The gates are clocked ahead of their registers, so such an enable has less of the cycle than the
registers behind it (Cosenza-DTE Specification, section 9.7). The third splits the fan-out of the
packer's fill level. The fourth lets the request arbiter send the lines of a read as they are
assembled, in every cycle with a free tag, which brings adjacent blocks to the stream rate.


1 RTL of the layout runs
------------------------

The RTL that each group of layout runs was made from is given in the following table. The runs are
recorded in the run list.

=========  ========================================  ========================
RTL        Layout and sign-off runs                  Change
=========  ========================================  ========================
ede7b5a    place-4 to signoff-w1                     RTL freeze
c4e6586    place-6 to signoff-w4, and eco-4          Section 2
eb83071    place-7 to signoff-w6, eco-7 to route-7   Section 3
a67d4f7    synth-8 to signoff-b11, eco-11 to eco-19  Section 4
f229867    synth-20 to signoff-b20, shrink-route-21  Section 5, first step
           and signoff-s21
2feab6e    route-22 to signoff-b22, shrink-grt-23    Section 5
           to signoff-s24, vt-25, route-26 to
           signoff-b26
=========  ========================================  ========================


2 Completion and skid register loads
------------------------------------

The change is at commit c4e6586. The completion register and the stream skid register were loaded
through clock gates whose enables came from the ``cpl_valid`` and ``stream_ready`` ports. The port
budget cannot meet those enables once the gates are clocked ahead of their registers (run cts-3,
section 5, and 19 setup misses down to -48.9 ps in run signoff-w1).

Both registers now load from registered state. The completion register loads whenever the host holds a
completion credit, and the skid register on every beat that meets a full output register (Cosenza-DTE
Specification, sections 5.3 and 6). Since this change only the stream output register's gate keeps an
input port (``stream_ready``) in its enable. The port budgets stand in both SDCs from the mean clock
arrival (run signoff-w2).

The checks on the changed RTL are given in the following table. CI run ci-4 is ``.ci/run`` in a fresh
clone of commit 838c27e with an empty HOME.

==========================  =========================================  ======
Check                       Result                                     Run
==========================  =========================================  ======
Lint                        pass                                       ci-4
Testbench                   12 runs pass                               ci-4
Four-state check            pass                                       ci-4
Sign-off function groups    pass                                       ci-4
CI                          10 passed, 0 failed, 26 minutes            ci-4
==========================  =========================================  ======


3 Write-pool load
-----------------

The change is at commit eb83071. A free write-pool entry loaded the completion register's line only
when the tag lookup matched it, so the enable of each pool entry's clock gate came from ``lookup_tag``
through the tag lookup. With the gates clocked ahead of their registers, that path either missed setup
(-36.6 ps on 36 endpoints in run signoff-w4) or needed a delay chain ahead of the gate. The chain put
the pool registers, which are port registers, outside the port skew limit (76.7 ps against 44.4 ps in
run signoff-w2). Runs eco-3 and eco-4 show that the ECO cannot meet both on the RTL of commit c4e6586.

A free entry now loads whatever the completion register holds, and only its valid flag waits for the
lookup (Cosenza-DTE Specification, section 5.4). The gate's enable therefore comes from registers
alone.

The checks on the changed RTL are given in the following table. CI run ci-7 is ``.ci/run`` in a fresh
clone of commit eb83071 with an empty HOME.

==========================  =========================================  ============
Check                       Result                                     Run
==========================  =========================================  ============
Lint                        pass                                       ci-7
Testbench                   16 of 16, the same rate figures            ci-7
Four-state check            pass                                       ci-7
Line coverage               1,088 of 1,088                             ci-7
Branch coverage             446 of 446                                 ci-7
Mutants                     29 of 30, the same survivor                ci-7
CI                          10 passed, 0 failed, 27 minutes            ci-7
Sign-off function groups    agree                                      signoff-w5
==========================  =========================================  ============


4 Fill-level copies
-------------------

The change is at commit a67d4f7. The worst setup path of run signoff-w6 (-6.1 ps at SS) ran from
``u_packer.fill[0]`` to ``u_packer.rotate_data[464]`` through one BUFx10 with 95 loads, because the
one-cycle fill-level loop register drove every byte select of both rotators. The fill level now has
one 6-bit copy for each rotator slice of 8 bytes, 16 copies in all, loaded with the one next state
that is formed from ``fill``, so the loop stays one cycle and each copy drives one slice (Cosenza-DTE
Specification, section 6). A keep attribute on each copy's process holds the 102 registers apart in
synthesis (run synth-fill).

The checks on the changed RTL are given in the following table.

==========================  =========================================  ==============
Check                       Result                                     Run
==========================  =========================================  ==============
Lint                        pass                                       ci-10
Testbench                   12 runs, the same figures                  function-fill
Four-state check            pass                                       ci-10
Line coverage               1,097 of 1,097                             function-fill
Branch coverage             451 of 451                                 function-fill
Mutants                     29 of 30, the same survivor                function-fill
CI                          10 passed, 0 failed, 24 minutes            ci-10
==========================  =========================================  ==============

On the routed layout of this RTL (run signoff-b11) setup is met at every corner. The worst setup
path, at +12.9 ps at SS, runs from ``u_packer.pass_start[0]`` to ``u_packer.rotate_data[6]``.


5 Reads sent whenever a tag is free
-----------------------------------

The change was made in two steps, at commits f229867 and 2feab6e. Adjacent 64-byte blocks ran under 8
beats in 9 cycles at the longest round trip. A data read was allocated only once its assembly was
complete, so whenever enough tags were free a read waited for its last line, one record a cycle, while
the freed tags stayed unused. At a round trip of 252 or 253 cycles the tag loop has no spare cycle
(Cosenza-DTE Specification, section 12.1), so each such cycle is a beat slot lost. Commit f229867 sent
the assembled lines at once only while fewer tags were free than ``LIMIT_LINES`` + 1, which mended
``LIMIT_LINES`` 3 (31,635 to 31,998 beats in 36,000 cycles before, run bench-6) but not ``LIMIT_LINES``
1, where two free tags sufficed to hold a read back (31,763 beats, run bench-7).

The request arbiter now sends the lines assembled so far in every cycle with a free tag, cut to the
free tags, and the read keeps assembling behind them. A count of the read's lines taken so far ends
the read where the merge rules end it (Cosenza-DTE Specification, section 4.3). While tags are free,
reads of adjacent blocks therefore leave one line a request.

The checks on the changed RTL are given in the following table.

==========================  =========================================  ==============
Check                       Result                                     Run
==========================  =========================================  ==============
Lint                        pass                                       lint-22
Testbench                   12 runs pass, every full-rate step 32,000  bench-7
                            beats in 36,000 cycles
Four-state check            pass                                       xcheck-22
Line and branch coverage    100% (no exclusion)                        function-27
Mutants                     29 of 30, and 20 of 20 in control logic    function-27
==========================  =========================================  ==============

The first run on the changed RTL (run function-22) left five survivors among the 50 mutants of both
draws. Two of them, the three- and
four-tag terms of the tag ring's allocation decode, were caught once the ``backpressure`` run held
the request grants back so that whole reads of three and four lines are requested (run function-22b).
Three survived. ``meta_ren`` stuck at 1 has survived every draw since RTL freeze (section 11.2 of
the specification gives the reason). The coalescer's read-end flag of a record that leaves beside
the entry's second block, forced to 1 (``rtl/dte_coalesce.sv``, ``record_read_last``), only splits a
read early, which shows at the ports only while the request grants are held, and the flag matters only
for a job's first record at an idle coalescer or for a block that adds a range to a line before a
block that starts the next line. The held-grant jobs had neither, so the ``backpressure`` run now adds
jobs queued one at a time of that shape. The reorder buffer's match of a completion to the slot after
the head with that slot's done flag ignored (``cpl_hit1``) shows at the ports only when a done list
slot passes together with the data slot after it while a duplicate of that data slot is in the
completion register. The ``errors`` run now makes that case 12 times with a duplicate that carries
other data. Run function-24 on the testbench of commit 976727b catches both (29 of 30 mutants, and 20
of 20 in control logic), and ``meta_ren`` alone survives.

A one-line fault outside the mutants' draw also passed every run: the coalescer's test that one pair
remains after an issue of one pair, inverted (``rtl/dte_coalesce.sv``, ``remaining_one``, compared
unequal to 2 in place of equal). It shows at the ports only when a job's last two pairs leave one at
a time, which needs the second last pair in the last pair of a line and the last line not yet read
when it leaves. No run had a job of that shape reach its last line late, so the ``errors`` run now
queues jobs of two pairs that start in the last pair of a line. With the fault the job goes on past
its last pair and the run fails at the next list request (run mut-27, seeds 1 to 9). Run function-27
on the testbench of commit 31d295f passes with the same figures as function-24 (29 of 30 mutants, 20
of 20 in control logic, ``meta_ren`` the survivor).

