ECO derived from the release's files
====================================

The odd-index exchange ECO (Odd-index exchange ECO) now writes its patches
from the edits on the released files, finds the flag gate by its function and
writes the engine's ``[frozen]`` except list, reason and goals from the edit's
report. We proved it on release 1.1: the layouts are B7 and T8, and the ECO
is E2 again. The build was a copy of the working build's stage folders of
both levels and of the ECO, made on ``THREADS=3``, and every make step ran
with ``THREADS=3`` at the content of commit 36f9ed2 (the later commits change
only bad inputs and documents). The sign-offs ran at 6297ede with ``-j 4``.

Edit
----

``make eco-layout`` ran the sources, the edit, the frozen stage and every ECO
stage after the edit again, in 561 s. Every other stage kept its stamp. The
edit found what the release run found (Release run of 99d8425, ECO):

=====================  ======================================  ======================================
                       E2 in r18, gate by connectivity         E2 here, gate by function
=====================  ======================================  ======================================
flag gate              ``_44615_``, sg13g2_nor2_1, pin A       ``_44615_``, sg13g2_nor2_1, pin A
spare                  ``spare26_inv_0``, 164.4 um             ``spare26_inv_0``, 164.4 um
nets routed again      ``u_control.address[1][0]``,            the same three
                       ``eco_exchange_odd``,
                       ``spare26_tie_1_low``
``eco_edit.def``       ``fcdce6d4e122``                        ``fcdce6d4e122``
``11_final.def``       ``ff12197576c5``                        ``ff12197576c5``
ECO engine GDS         ``5e48a75329ca``                        ``5e48a75329ca``
ECO top GDS            ``0826cf8c595b``                        ``0826cf8c595b``
=====================  ======================================  ======================================

Digests are the first 12 hex digits of SHA-256. The routed, spliced and
final DEFs, the final netlist and parasitics and the engine's LEF and slow
Liberty view are equal byte for byte too. The unfilled engine GDS differs
only in its time stamps, and the filled one is equal. The report's cone of
the flag's D pin holds the address and code registers alone, and the gate's
other pin reads the code bit through the inverter ``rebuffer4443``.

The written ``eco_frozen.toml`` lists the five names of the old committed
list in the same order. Its reason differs from the old one in one word: the
gate is named by its cell (sg13g2_nor2_1) where the old reason said NOR2.

Own checks
----------

Each check below passed, and each bad input failed with the line shown.

=============================  ==============================================================
check                          line from the log
=============================  ==============================================================
eco-patch-stale-missing        ``has no line with 'exchange <= {exchange[3:2],'``
eco-patch-stale-twice          ``has 'exchange <= {exchange[3:2],' on 2 lines (212, 213)``
eco-patch-stale-applied        ``tdec_engine_control.sv:212 is patched already``
eco-patch-stale-changed        ``tdec_engine_control.sv:212 does not read as released``
eco-patch-stale-offset         ``rtl_exchange.patch does not apply cleanly to build/eco/stale``
eco-patch-moved                ``the control file moved by three lines is patched as the release's``
eco-patch-moved-twice          ``on 2 lines (4, 215)``
eco-edit-bad                   ``no gate in the cone of u_control.exchange[2]$_DFF_P_/D computes
                               the released exchange flag`` (the gate made a NAND2)
eco-frozen-check               ``[frozen] except, reason and goals ... are the report's, 5 cells
                               and nets``
eco-frozen-check-own-except    ``frozen.except is set in build/eco/tdec_engine/eco_frozen.toml
                               and build/eco/bad/own_except.toml``
eco-frozen-check-not-included  ``does not include build/eco/tdec_engine/eco_frozen.toml``
eco-frozen-check-other-spare   ``spare26_inv_90 changed, not in [frozen] except``
eco-frozen-check-top           ``lists [frozen] except, but the ECO changes no cell or net of
                               the top``
eco-record-check               ``the record rows of tdec_engine_eco, tdec_eco agree with the
                               report``
eco-record-check-bad           ``tdec_engine_eco cell_area_um2 is 4462469, tdec_engine has
                               446246``
=============================  ==============================================================

The patched sources are equal to those of the old committed patches, file
for file. On a scratch copy outside the repository with four lines added
just above the exchange line (a comment, a declaration, an assignment and an
empty line), the derivation found the line at 216 and wrote the RTL hunk at
line 213 in place of 209, and it applied with no offset. The old committed patch
needed an offset of 2 lines on a copy moved by two, which the sources stage
refuses.

We also ran the edit on two scratch databases, which were not committed. In
the first, a buffer was put on the gate's address pin. In the second, a MUX2
was put before the flag's D pin with the flag's own output on A0 and
``u_control.op[3]`` on S, as an enable flop would be mapped. The new edit
found ``_44615_`` on both, with a cone of four leaves in the second. The old
script stopped on the second with ``scratch_enable_mux reads
u_control.address\[1\]\[0\]$_DFF_P_ on 0 pins``.

Sign-off
--------

The engine ran with ``--only function,logic,timing,layout,project``, which
leaves out drc and lvs::

    PASS  frozen       22 of 22 items passed, 219 s
            note: netlist: frozen.except allows 2 changes
            note: layer/Metal1: frozen.except allows 3 changes
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PARTIAL tdec_engine_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults; not run: drc, lvs

It took 1,401 s. Its figures give cells added, removed, moved and resized
as 0 and ``nets_rerouted`` as 3, as the report does, and the main figures
are those of E2 in r18 (setup slack 0 at the scan-input latches, hold slack
+0.0635 ns, 56.968 mW).

The top ran next with ``--only function,logic,timing,layout,lock,goals,record``,
which leaves out drc, lvs and levels, in 2,473 s::

    PASS  frozen       3 of 3 items passed, 11 s
    ERROR power        0 of 1 items passed, 2064 s
            error run: macro.report: there is no file build/signoff/tdec_engine_eco/report.json
    ERROR ir           0 of 1 items passed, 2064 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL tdec_eco (not signed off): 27 passed; failed: power, ir; not run: drc, lvs, rebuilt, levels, faults

Power and drop at the top read the engine's power from the ECO engine's
whole run in its own folder, and the engine had run only in another folder
and without the decks. Every other check passed, and the top's figures are
those of E2 in r18 (setup slack +0.675 ns, hold slack +0.142 ns, 244,793 um2
of cells).

The ECO engine's whole run followed, in its own folder, in 2,360 s::

    PASS  lvs          12 of 12 items passed, 1401 s
    PASS  frozen       22 of 22 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 2303 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The top's power, drop and levels then ran alone with ``--only
power,ir,levels`` in 463 s, and all three passed::

    PASS  power        4 of 4 items passed, 247 s
            note: each tdec_engine counts with the 56.97 mW of its own run
    PASS  ir           2 of 2 items passed, 462 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=238.23

Every check of the top but drc and lvs has therefore passed on this build,
in two runs. The top's drc and lvs were not run, and neither was a single
whole run of the top, nor ``--release`` or ``--record`` at either level.
The ECO's benches, convention check, equivalence, layer, routed and tree
checks were not run again, since the patched sources and every layout file
they read are equal byte for byte to those of r18.
