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

Release 1.1 (in preparation)
----------------------------

Release 1.1 adds spare cells to both levels (Dehradun-TDEC specification,
Spare cells) and the ECO derivative that exchanges A and B in the couples
of odd natural index in metal alone (Odd-index exchange ECO). It is not cut
yet: its release run has not run.

=======================================  ===================================================
item                                     state
=======================================  ===================================================
engine with spares (B7), top (T8)        SIGNOFF PASS in the whole sign-off of 09ef5a1 with
                                         ``--record`` (r17), not yet under ``--release``
ECO derivative (E2 and its top)          SIGNOFF PASS at both levels in the same run, with
                                         ``[frozen]`` and the ECO's goals; equal to the
                                         patched RTL; no layer below Metal1 changed
record rows                              written by r17 for all four configurations and
                                         committed
release run                              not run: ``make signoff SIGNOFF_FLAGS=--release``
                                         and ``make handoff HANDOFF_RELEASE=1`` from a clean
                                         checkout of the release commit
=======================================  ===================================================

The ECO derivative is ready for the convention's confirmation against the
DVB-RCS2 lower-layers standard. Until release 1.1 is cut, release 1.0.1
below is the signed-off release, and its hand-off views are those of B6 and
T7, without spares.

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
