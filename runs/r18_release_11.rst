Release run of 99d8425 (release 1.1)
=====================================

``make handoff HANDOFF_RELEASE=1`` and then ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` ran in a fresh clone of commit
99d8425, with an empty home folder and an empty build folder, the layouts on
four threads. The commit holds runs/signoff.csv as the whole run r17 wrote
it for all four configurations. Its design inputs are those of 09ef5a1
(r17); the commits between changed the documents, the ECO top's view
settings and the engine bench, which gained the run ``start_metrics``. The
layouts are therefore B7 and T8 again, and the ECO E2: the GDS of both
levels and of the ECO's engine carries the digests of r17's (engine
``2fafc39553f3``, top ``e4d814e15c81``, ECO engine ``5e48a75329ca``).
``make handoff`` took 1,207 s and ``make signoff`` 8,774 s: the
engine's sign-off 13 minutes, the top's 38, the own, routed and GDS checks
30, and the ECO's layout, its two sign-offs and its checks 65 (layout and
synthesis 16, engine sign-off 13, top sign-off 33, checks 3). From the
patched RTL to both ECO levels signed off took 62 minutes.

Verdicts
--------

Excerpts of the run's log::

    PASS  bench        14 of 14 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  ir           2 of 2 items passed, 703 s
    PASS  drc          3 of 3 items passed, 804 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=57.004 period_ns=9.615 setup_slack_ns=0 hold_slack_ns=0.063509 ...
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 747 s
            note: each tdec_engine counts with the 57 mW of its own run
    PASS  drc          3 of 3 items passed, 2285 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=238.36 period_ns=9.615 setup_slack_ns=0.67523 hold_slack_ns=0.1423 ... outline_aspect=0.98222
    SIGNOFF PASS tdec: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own checks: 12 passed, 0 failed
    routed checks: 10 passed, 0 failed
    PASS antenna antenna_top: no marker in 31 rules
    GDS checks: 2 passed, 0 failed
    PASS  frozen       22 of 22 items passed, 129 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       3 of 3 items passed, 7 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdec_eco: 31 passed; not applicable: lock, rebuilt, faults
    PASS gds base layers tdec_engine: 7 layers and the instances of 189 cells equal between build/tdec_engine/tdec_engine.gds and build/eco/tdec_engine/tdec_engine.gds
    PASS gds base layers tdec: 7 layers and the instances of 190 cells equal between build/tdec/tdec.gds and build/eco/tdec/tdec.gds
    PASS tree compare: engine taps and engine sinks within 0.000 ns of build/checks/tree.txt at both corners (limit 0.002 ns)
    ECO checks: 5 passed, 0 failed
    release_run: signoff exit 0 after 8774 s
    manifest: 22 views of tdec_engine, tdec in build/handoff/MANIFEST.rst, release manifest of commit 99d8425, a clean tree

Both levels of release 1.1 are signed off under ``--release``: **SIGNOFF
PASS** for ``tdec_engine`` and for ``tdec``, and for the ECO derivative at
both levels, ``tdec_engine_eco`` and ``tdec_eco``, also under
``--release``. The ECO engine's ``frozen`` check kept the netlist, clock
tree, placement, base layers, ports, pins, pin order, outline and every
metal and via layer with 0 changes outside the except list, and its goals
gave 0 cells added, removed, moved and resized and 3 nets rerouted (at most
3). Its final netlist is equal to the patched RTL's synthesis (the
sign-off's ``equiv``, 2,591 of 2,591 registers, and the own check
``eco-engine-equivalence``). The ECO top kept ports, netlist and clock tree
against T8's start netlist with 0 changes. The record check passed at all four configurations, against the rows
that r17 wrote. The engine's bench check holds 14 items, the eleven runs
with ``start_metrics`` among them, and its mutants check caught 29 of 30
(96.7%) and 19 of 20 in the control logic (95%), with survivors 10 and 90
(Dehradun-TDEC verification, Surviving mutants). The lock check reads N/A
in the clone, which has no copy of the locked limits beside it; ``signoff
lock`` in the main checkout gave ``LOCK PASS`` (0 of 2 locked files missing
or changed). The hand-off manifest is committed as doc/handoff_manifest.rst.

Release 1.0.1 against release 1.1
---------------------------------

=================================  ====================  ====================  ====================
figure                             release 1.0.1 (r15)   release 1.1 (r18)     ECO, E2 (r18)
=================================  ====================  ====================  ====================
engine cells after layout          30,170 (B6)           30,858, of them 693   30,858
                                                         spares (30,165
                                                         without)
engine cell area, um2              437,924               446,246               446,246
engine utilization                 53.8%                 54.1%                 54.1%
engine setup slack, ns             0 (latches)           0 (latches)           0 (latches)
engine hold slack, ns              +0.0999               +0.0635               +0.0635
engine hold buffers                1.90%                 1.87% (830 cells,     as B7
                                                         8,326 um2)
engine power, mW                   57.157                57.004                56.968
engine IR drop (VDD)               0.046%                0.067%                0.067%
top cells after layout             12,398 (T7)           12,884, of them 512   12,884
                                                         spares (12,372
                                                         without)
top cell area, um2                 238,597               244,793               244,793
top setup slack, ns                +0.733                +0.675                +0.675
top hold slack, ns                 +0.149                +0.142                +0.142
top hold buffers                   3.26%                 3.25% (749 cells,     as T8
                                                         7,947 um2)
top power, mW                      239.06                238.36                238.23
top IR drop (VDD)                  0.168%                0.155%                0.155%
outline aspect                     0.98222               0.98222               0.98222
flat func setup, slow / fast, ns   +0.618 / +1.471       +0.558 / +1.500       +0.548 / +1.504
flat shift setup, slow / fast, ns  +6.957 / +8.602       +7.243 / +8.677
flat hold, slow / fast, ns         +0.262 / +0.077       +0.261 / +0.046       +0.261 / +0.046
flat insertion, slow / fast, ns    2.566 / 1.089         2.619 / 1.118         2.619 / 1.118
flat skew, slow / fast, ns         0.175 / 0.076         0.265 / 0.115
tree skew, slow / fast, ns         0.144 / 0.067         0.237 / 0.107
engine tap spread, slow / fast     0.010 / 0.003         0.008 / 0.003         0.008 / 0.003
Liberty check                      339 within            339 within            339 within
engine latches, borrow slow/fast   1.825 / 1.215 ns      1.869 / 1.232 ns
engine latches, launched s/f       +0.352 / +0.688 ns    +0.420 / +0.710 ns
engine mutants, all / control      93.3% / 95%           96.7% / 95%
top mutants, all / control         90% / 95%             90% / 95%
hand-off views                     22                    22
=================================  ====================  ====================  ====================

Every figure of release 1.1 equals r17's, since the layouts are the same
files. Against release 1.0.1 the cell area grew by 8,322 um2 at the engine
and 6,196 um2 at the top, where the spares take 8,442 and 6,038 um2; the
other cells changed by -120 and +158 um2 through placement and repair. The
engine's utilization rose by 0.3 points, inside its band of 52% within 4. Every bar holds with margin. The engine's hold slack fell by 36 ps,
the fast corner's flat hold by 31 ps and the flat skew at the slow corner
grew by 90 ps, to 0.265 ns against the limit of 0.7 ns. At the slow corner
the spine's registers meet the engines' 87 to 95 ps early on average in flat
timing (2.306 ns against 2.393 to 2.401 ns), where T7 gave 35 to 45 ps; the
specification asks for the same mean arrival and gives no tolerance, and
the flat hold and setup figures above already hold the offset. In the tree
report the engines' own sinks spread from 2.303 to 2.438 ns.

The top's stage logs show where the offset comes in. At global route the
tree report, on the router's estimate, put the spine's registers 4 ps late
at the slow corner and 5 ps early at the fast one against the engines', as
the spine's tap delay aims; on the final extraction they read 63 ps and
31 ps early. From global route to the final extraction the engine taps'
arrivals at the slow corner grew by 64 to 73 ps and the spine tap's by
20 ps, while the spine registers' mean stayed at 2.306 ns; at the fast corner
the spine registers' mean fell by 23 ps. The offset therefore comes from
detailed routing and extraction after the tap delay was sized and checked.
Why the wires of T8 differ from their estimate more than T7's did was not
traced. Sizing the spine's tap delay again on the routed top would need a
new layout and sign-off. The engine's drop rose from 0.046% to 0.067% (0.806 mV at the
XOR ``_29233_``, at (559, 521) um), far inside 1.5%; that was not traced
either.

The hand-off views are release 1.1's: ``make handoff`` wrote 22 views of
B7 and T8 from the clean tree of 99d8425 (Hand-off views). The ECO's views
are not in the hand-off; ``make signoff`` writes them into the ECO's own
folders.

Tables after the run
--------------------

These were written after the release run on its outputs or on the same
layouts, and are committed as generated files (ccae9e9). The port budgets,
the engines at the top's activity and the router's side of the correlation
ran in the working build at 03bc59a with ``THREADS=3``, which changed the
stage stamps, so every stage ran again on three threads: the final DEF, the
database, the corner SPEFs and the GDS of both levels came out
byte-identical to the release run's (engine DEF ``17e615da08c5``, database
``1da992d13d3c``, slow SPEF ``06ca0cf2b6b6``, top DEF ``4e50ffc4fc81``). The
port budget table therefore names the working build's stamps
(``644eb813d184``, ``ae6024e5add2``), not the release's.

* ``make power-split`` on the run's sign-off folders: engine 57.004 mW
  (clock 3.190, sequential 14.392, combinational 12.664, memories 26.758),
  top 238.362 mW of which the engines 228.015 mW. ``make
  engine-power-in-top`` at 03bc59a on the same layout gave the engines
  51.268, 51.622, 51.399 and 51.056 mW at the top's activity, 205.35 mW
  together, so the subsystem takes 215.69 mW in the top's workload (Power
  split).
* ``make correlation`` on the run's sign-off folders: the sign-off is up to
  140 ps kinder than the flow on the engine's listed paths (the scan output
  latches' paths to ``scan_out``) and up to 219 ps at the top, and the flow
  is never kinder on any listed path (Flow timing against sign-off).
* ``make port-budgets`` on B7 and T8: every engine port group keeps
  positive slack on the top's side, the least +0.376 ns at the scan outputs
  of ``u_engine0`` in func mode at the slow corner.
* ``make fill-bound`` on B7 and T8: with the fill as grounded metal, flat
  func setup at the slow corner falls by 147 ps to +0.411 ns and hold by
  25 ps to +0.236 ns; fast-corner hold keeps +0.046 ns without fill. Every
  figure keeps positive slack (Fill, Timing with fill).

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves out the kit's extra rules. On the
same GDS of B7 and T8 they found no marker in 862 rules at either level
(r17). On the ECO's GDS they were run after r17 by ``signoff run --only
drc`` on copies of the two ECO configurations with ``extra_rules = true``
(not committed), in r17's clone, whose ECO engine GDS carries the digest
above:

* ECO engine: ``PASS drc 3 of 3 items passed, 1596 s`` on three threads,
  "ran 862 KLayout rules, density", no marker.
* ECO top: ``PASS drc 3 of 3 items passed, 1964 s`` on four threads, "ran
  862 KLayout rules, density", no marker, with the ECO engine standing as a
  black box on r17's passing ECO engine report.

Pictures
--------

The GDS and the final DEF of both levels are byte-identical to r17's, whose
pictures stand committed: runs/pictures/tdec_engine_spares_b7.png, B7's
unfilled GDS with every spare island framed in white, and
runs/pictures/tdec_routed_t8.png, T8's routed DEF.

Not run
-------

CI (``.ci/run``) did not run on 99d8425 itself. On a clean clone of
60185a9, the commit that records this run and whose design inputs are the
same, with an empty home folder, it gave "ci: 7 passed, 0 failed" in 462 s.
The new bad input of the antenna check (03bc59a) came after the release
commit and was not part of this run's GDS checks.
