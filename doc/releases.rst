Releases
========

A release of Dehradun-TDEC is one commit of the main line whose release run
is recorded. The release run is ``make handoff HANDOFF_RELEASE=1`` and
``make signoff SIGNOFF_FLAGS=--release``, both in a fresh clone of the
commit with an empty home folder and an empty build folder, with the layouts
on four threads. The sign-off under ``--release`` compares every figure with
runs/signoff.csv, which must therefore be written by an earlier run and
committed. Under ``--release`` the sign-off command allows no open item, and
``HANDOFF_RELEASE=1`` writes the hand-off manifest only from a tree without
uncommitted changes, so the views are known to come from the commit alone.
The run record and the manifest are committed after the run.

Git tags do not travel with the repository, so each release below is named
by its commit. A commit after the last one listed here belongs to no
release, whatever its own run records say.

Release 1.2, not yet cut
------------------------

Release 1.2 gates the engine's clocks to meet a power goal of at most
52.40 mW at the engine and 220.10 mW at the top, and sizes the spine's tap
chain again in flat timing after routing. Commit 58caeeb then mended the
depuncturer's entry check, which took an entry whose N is a multiple of 15
as valid (Dehradun-TDEC design review, W1), and the top was laid out again
on the same engine. On main, both levels passed their recorded sign-off on
layouts B9 and T11 (Top layout T11, r24): 51.16 mW and 214.93 mW, the spine
within 5 ps of the engines at both corners, and the ECO derivative passed at
both levels on them.
It is not a release yet, because no release run from a clean checkout has
been made.

Release 1.1
-----------

=====================  =======================================================
commit                 99d8425 (``99d8425a25100218863444698b0c50b1ed51c3d6``)
date                   2026-12-25
release run            Release run of 99d8425 (release 1.1), r18, recorded
                       with the hand-off manifest after the run
layouts                engine B7, top T8, as built at 09ef5a1; the ECO
                       derivative E2 on B7
RTL                    frozen at 66ee934; the ECO derivative's RTL is the
                       released RTL with the patch of Odd-index exchange ECO
=====================  =======================================================

Release 1.1 adds spare cells to both levels (Dehradun-TDEC specification,
Spare cells) and the ECO derivative that exchanges A and B in the couples
of odd natural index in metal alone (Odd-index exchange ECO).

What it signs off
~~~~~~~~~~~~~~~~~

=======================================  ===================================================
item                                     result of the release run
=======================================  ===================================================
engine (``tdec_engine``, B7)             SIGNOFF PASS under ``--release``, signed off:
                                         33 spare islands of 21 cells; setup 0 at the
                                         scan-input lockup latches, which borrow; hold
                                         +0.0635 ns; drop 0.067%; 57.00 mW; record 17 of 17
top (``tdec``, T8)                       SIGNOFF PASS under ``--release``, signed off:
                                         32 spare islands of 16 cells; setup +0.675 ns,
                                         hold +0.142 ns, outline aspect 0.98222, drop
                                         0.155%, 238.36 mW, record 19 of 19
ECO derivative, engine (E2)              SIGNOFF PASS under ``--release``: ``[frozen]``
                                         22 of 22 (0 changes outside the except list),
                                         goals 0 cells added, removed, moved or resized
                                         and 3 nets rerouted, equal to the patched RTL,
                                         56.97 mW, drop 0.067%
ECO derivative, top                      SIGNOFF PASS under ``--release``: ``[frozen]``
                                         ports, netlist and clock tree against T8's
                                         netlist, 0 changes; 238.23 mW
own checks                               12 of 12 passed
routed checks                            10 of 10 passed (flat timing, tree report, Liberty
                                         check, the engine's lockup latches and the spare
                                         check, with their bad inputs)
GDS checks                               2 of 2 passed, no antenna marker on the filled
                                         top GDS in 31 rules
ECO checks                               5 of 5 passed: equivalence with the patched RTL,
                                         layers below Metal1 equal at both levels, flat
                                         timing, tree and Liberty of the ECO assembly,
                                         taps and sinks within 0.000 ns of B7/T8
hand-off views                           22 views of B7 and T8, one SPEF per corner on the
                                         sign-off's RC, release manifest written from a
                                         clean tree (Hand-off views)
=======================================  ===================================================

The record rows came from the whole run r17 with ``--record`` at 09ef5a1,
whose design inputs the release commit keeps, and the record check passed
against them at all four configurations. The ECO derivative's views are
written by ``make signoff`` into its own build folders and are not part of
the hand-off: it is ready for the case that the exchange convention, once
checked against the DVB-RCS2 lower-layers standard, proves to be the odd
one, and is signed off again with every release.

What changes against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells at both levels, put in by a stage of their own after global
  placement, with an own check of the routed layout against their plan and
  the floorplan checks in CI holding the placed layout to it. The engine
  holds 30,858 cells after layout (30,165 without spares) and the top 12,884
  (12,372), against 30,170 and 12,398 in release 1.0.1.
* The ECO derivative: patches of the RTL, model and specification, a
  scripted metal-only ECO on release 1.1's final engine that routes only the
  changed nets, its own sign-off configurations with ``[frozen]`` tables and
  goals, and own checks of the layers below Metal1, the ECO assembly's
  timing and the engine taps against the release.
* The engine bench's run ``start_metrics``, which catches a mutant that the
  earlier runs missed.
* CI in three lanes side by side, about 11 minutes on a clean clone.

What stays open
~~~~~~~~~~~~~~~

* The depuncturer takes a waveform entry whose N is a multiple of 15 as
  valid, so a burst that names one is decoded, or dropped as a short burst,
  where the specification drops it with error 1 (Dehradun-TDEC design
  review, W1). Main mends it at commit 58caeeb; releases 1.0, 1.0.1 and
  1.1 keep it.
* A release run leaves out the kit's extra DRC rules at both levels, as the
  sign-off command does above 10,000 cells. Run apart with ``--only drc``
  on the GDS of B7 and T8 and of the ECO at both levels, they found no
  marker in 862 rules (Release run of 99d8425, The kit's extra DRC rules).
* The spares moved the placement and every repair after it: the engine's
  hold slack fell by 36 ps, the flat skew at the slow corner grew from
  0.175 to 0.265 ns, and the engine's drop rose from 0.046% to 0.067%.
  Every bar holds; the causes were not traced.
* The spine's registers meet the engines' 87 to 95 ps early on average at
  the slow corner (flat timing), where the specification asks for the same
  mean arrival. The offset comes in between global route and the final
  extraction, after the spine's tap delay was sized.
* The top's spares take 2.5% of its cell area, above the plan's guide of 1
  to 2%, because of the 14 islands in the channel column.
* The extraction does not see fill. Its bound with the fill as grounded
  metal passes every bar (Fill, Timing with fill), and Activ and GatPoly
  fill, coupling across an engine's outline and crosstalk lie outside it.
* Shift and capture assume ``clk`` and ``hclk`` in phase from one tester
  clock.
* The flow reads the kit's cell Liberty and the sign-off the platform's
  copy of an older revision (Flow timing against sign-off).
* The static drop over both levels is the sum of two runs, and the top's
  power takes each engine at the activity of its own bench.
* The A and B exchange convention and the permutation formula are not yet
  confirmed against the DVB-RCS2 lower-layers standard (Dehradun-TDEC
  specification, Open items); the ECO derivative covers the exchange.
* Six surviving mutants are argued, not proved, to be invisible at the
  ports (Dehradun-TDEC verification, Surviving mutants).
* The cell count is about 109,700 at synthesis against the plan's 78,000,
  with the engine's area as planned.

Release 1.0.1
-------------

=====================  =======================================================
commit                 6f3e8f4 (``6f3e8f4bbd91167b6c8591890556653942b0af04``)
date                   2026-12-24
release run            Release run of 6f3e8f4 (release 1.0.1), r15, recorded
                       with the hand-off manifest after the run
layouts                engine B6, top T7, as built at 29fb73f
RTL                    frozen at 66ee934
=====================  =======================================================

The first release with both levels signed off.

What it signs off
~~~~~~~~~~~~~~~~~

=======================================  ===================================================
item                                     result of the release run
=======================================  ===================================================
engine (``tdec_engine``, B6)             SIGNOFF PASS under ``--release``, signed off:
                                         setup 0 at the scan-input lockup latches, which
                                         borrow; hold +0.100 ns; drop 0.046%; 57.16 mW
top (``tdec``, T7)                       SIGNOFF PASS under ``--release``, signed off:
                                         setup +0.733 ns, hold +0.149 ns, outline aspect
                                         0.98222, drop 0.168%, 239.06 mW, record 19 of 19
own checks                               12 of 12 passed
routed checks                            8 of 8 passed (flat timing, tree report, Liberty
                                         check, the engine's lockup latches, with their
                                         bad inputs)
GDS checks                               2 of 2 passed, no antenna marker on the filled
                                         top GDS in 31 rules
hand-off views                           22 views, one SPEF per corner on the sign-off's
                                         RC, release manifest written from a clean tree
                                         (Hand-off views)
=======================================  ===================================================

Before it, the candidate 710454a failed its release run (r14) on the top's
record check alone: runs/signoff.csv had no row for the outline aspect
figure, which a ``--record`` run of the lock, placement, bench and goals
checks then wrote (6e18e0d). 710454a belongs to no release. The release
commit has the same design inputs, and its views carry the same digests.

What changes against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The locked limits compute the top's outline aspect from the placement's
  figures, and the goal passes at 0.982.
* Every corner is timed on the sign-off's RC in the layout flows, the Liberty
  views, flat timing, the tree report, the port budgets and the Liberty
  check, and the hand-off carries one SPEF per corner (max RC, nominal, min
  RC) with the LEF's via resistances.
* The engine is built against its sign-off scan shares.
* ``scan_en`` is timed in shift mode as a tester input, with ``clk`` and
  ``hclk`` in phase for shift and capture, and the top's layout repairs hold
  between the two domains under the shift constraints.
* New checks and reports: the engine's lockup latches alone
  (``check-engine-latches``), the correlation of the flow's timer with the
  sign-off (``make correlation``), the fill bound (``make fill-bound``) and
  the power split (``make power-split``). A release manifest is written only
  from a clean tree.

What stays open
~~~~~~~~~~~~~~~

* A release run leaves out the kit's extra DRC rules at both levels, as the
  sign-off command does above 10,000 cells. Run apart on the release's GDS
  with ``--only drc``, they found no marker at either level (862 rules).
* The extraction does not see fill. Its bound with the fill as grounded
  metal passes every bar (Fill, Timing with fill), and Activ and GatPoly
  fill, coupling across an engine's outline and crosstalk lie outside it.
* Shift and capture assume ``clk`` and ``hclk`` in phase from one tester
  clock.
* The flow reads the kit's cell Liberty and the sign-off the platform's
  copy of an older revision (Flow timing against sign-off).
* The static drop over both levels is the sum of two runs, and the top's
  power takes each engine at the activity of its own bench.
* The A and B exchange convention and the permutation formula are not yet
  confirmed against the DVB-RCS2 lower-layers standard (Dehradun-TDEC
  specification, Open items).
* The cell count is about 109,700 at synthesis against the plan's 78,000,
  with the engine's area as planned.

Release 1.0
-----------

=====================  =======================================================
commit                 1a87bca (``1a87bca8c961e3dc84884facac10d22967ed92a6``)
date                   2026-12-23
release run            Release run from a clean checkout, recorded with the
                       hand-off manifest in commit b31aeb8
layouts                engine B5, top T6, as built at 1cd09bc
RTL                    frozen at 66ee934
=====================  =======================================================

What it signs off
~~~~~~~~~~~~~~~~~

=======================================  ===================================================
item                                     result of the release run
=======================================  ===================================================
engine (``tdec_engine``, B5)             SIGNOFF PASS under ``--release``, signed off
top (``tdec``, T6)                       SIGNOFF FAIL under ``--release``, not signed off,
                                         on the locked outline aspect goal alone
own checks                               12 of 12 passed
routed checks                            6 of 6 passed, flat timing across both levels,
                                         the tree report and the Liberty check among them
hand-off views                           18 views, each with the SHA-256 sum of the views
                                         of 1cd09bc, manifest written from a clean tree
=======================================  ===================================================

The engine is released signed off. The top is released without sign-off.
Its one failure is the locked outline aspect goal, which divided
``width_um`` by ``height_um``, figures that no check of a block run
measures, so the goal errored on every run. The ratio it was meant to judge
is 3,460.32 / 3,522.96 = 0.982, inside its bound of 0.95 to 1.05. Every
recorded figure of both levels lay within 2% of runs/signoff.csv, which
held the figures of 1cd09bc.

What changed
~~~~~~~~~~~~

Release 1.0 is the first release. It holds the frozen RTL, the engine with
decap rows and drawn fill (B5), and the top with its output stage at the
east end, its TopMetal2 straps mirrored onto themselves by the spine's
centre line, and drawn fill (T6), all as signed off from a clean checkout of
1cd09bc (Fill and density at both levels). No design input changed between
1cd09bc and 1a87bca. The commit itself lets ``make signoff`` run the own
checks and the routed checks after a failed top run, and fail at its end.

What stays open
~~~~~~~~~~~~~~~

* The top is not signed off while the locked outline aspect goal errors.
  The locked limits were renewed in 8a76c35 to divide ``die_width_um`` by
  ``die_height_um``, and a run of the lock, placement, bench and goals
  checks on T6 then passed the goal at 0.982. No whole or release run has
  judged it since.
* A release run leaves out the kit's extra DRC rules at both levels, as the
  sign-off command does above 10,000 cells. The ordinary run of 4039a99 ran
  them at both levels on the same layouts and passed (Scan budgets, extra
  rules and antennas in a whole run).
* The kit's antenna deck on the filled top GDS was not part of the release
  run. It found no marker on the same layouts at 9cc5a24 and at 4039a99.
* The engine's constraints in the release give the top 25% of the period
  at every scan port. We found after the release that the top's side of
  those ports needs more, and was over budget by up to 1.334 ns (inputs)
  and 0.731 ns (outputs) at the slow corner (Dehradun-TDEC specification,
  Port budgets). Flat timing across both levels judges these paths through
  the lockup latches and passed on the same layouts, so the fault lies in
  the engine's hand-off constraints of release 1.0, which hold the old
  budgets. The new budgets came in with ff1135f.
* The extraction does not see fill, so the timing figures and the
  delivered parasitics leave out the coupling of the floating fill.
* The hand-off gives one nominal extraction of each level for every corner,
  where the sign-off command scales its capacitance for max and min RC
  (Hand-off views, Notes).
* The notes of the release manifest say that no metal fill is drawn,
  although the hand-off GDS of both levels carries the fill stage's fill.
  The manifest script's note was corrected after the release.
* The static drop over both levels is the sum of two runs, not one
  analysis of both grids.
* The A and B exchange convention and the permutation formula are not yet
  confirmed against the DVB-RCS2 lower-layers standard (Dehradun-TDEC
  specification, Open items).
