Release run of 6f3e8f4 (release 1.0.1)
=======================================

``make handoff HANDOFF_RELEASE=1`` and then ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10`` ran in a fresh clone of commit
6f3e8f4, with an empty home folder and an empty build folder, the layouts on
four threads. The commit holds the ``outline_aspect`` row of runs/signoff.csv
that the release run of 710454a lacked (Release run of 710454a). Every
stage's inputs equal those of 29fb73f (r13), so the layouts are B6 and T7
again: the GDS of both levels carries the digests of the working build of
r13 and of the 710454a run (engine ``7581c132fe05``, top ``98136d7cb02c``).
``make handoff`` took 1,301 s and ``make signoff`` 6,354 s, of which the top's
DRC took 3,054 s and the stricter antenna deck on the filled top GDS 1,889 s.

Verdicts
--------

Excerpts of the run's log::

    PASS  drc          3 of 3 items passed, 966 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=57.157 period_ns=9.615 setup_slack_ns=0 hold_slack_ns=0.099883 ...
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  power        4 of 4 items passed, 1100 s
            note: each tdec_engine counts with the 57.16 mW of its own run
    PASS  drc          3 of 3 items passed, 3054 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=239.06 period_ns=9.615 setup_slack_ns=0.73282 hold_slack_ns=0.14896 ... outline_aspect=0.98222
    SIGNOFF PASS tdec: 30 passed; not applicable: lock, frozen, rebuilt, faults
    own checks: 12 passed, 0 failed
    routed checks: 8 passed, 0 failed
    PASS antenna antenna_top: no marker in 31 rules
    GDS checks: 2 passed, 0 failed
    release_run: signoff exit 0 after 6354 s
    manifest: 22 views of tdec_engine, tdec in build/handoff/MANIFEST.rst, release manifest of commit 6f3e8f4, a clean tree

Both levels are signed off under ``--release``: **SIGNOFF PASS** for
``tdec_engine`` and for ``tdec``. The lock check reads N/A in the clone,
which has no copy of the locked limits beside it; ``signoff lock`` in the
main checkout at 6f3e8f4 gave ``LOCK PASS`` (0 of 2 locked files missing or
changed). The hand-off manifest is committed as doc/handoff_manifest.rst:
all 22 views carry the same digests as in the 710454a run.

Figures
-------

The release column is this run. The README column is what the README gave
before this run (r13 and r14).

=================================  ====================  ====================  ====================
figure                             release 1.0 (r09)     README (r13, r14)     release 1.0.1 (r15)
=================================  ====================  ====================  ====================
engine setup_slack_ns              0.906                 0 (latches)           0 (latches)
engine hold_slack_ns               0.082                 0.100                 0.0999
engine power_mw                    56.65                 57.16                 57.157
engine cell_area_um2               426,910               437,924               437,924
engine IR drop (VDD)               0.045%                0.046%                0.046%
top setup_slack_ns                 0.727 (T6, r11)       0.733                 0.73282
top hold_slack_ns                  0.106 (T6, r11)       0.149                 0.14896
top power_mw                       237.11                239.06                239.06
top outline_aspect                 not measured          0.98222               0.98222
throughput, Mb/s                   24.69                 24.69                 24.69
flat func setup, slow / fast       +0.713 / +1.506 ns    +0.618 / +1.471 ns    +0.618 / +1.471 ns
flat shift setup, slow / fast      not in r09            +6.957 / +8.602 ns    +6.957 / +8.602 ns
flat hold, slow / fast             +0.299 / +0.108 ns    +0.262 / +0.077 ns    +0.262 / +0.077 ns
flat insertion, slow / fast        2.406 / 1.042 ns      2.566 / 1.089 ns      2.566 / 1.089 ns
flat skew, slow / fast             0.110 / 0.055 ns      0.175 / 0.076 ns      0.175 / 0.076 ns
tree insertion, slow / fast        2.382 / 1.033 ns      2.533 / 1.079 ns      2.533 / 1.079 ns
tree skew, slow / fast             0.108 / 0.047 ns      0.144 / 0.067 ns      0.144 / 0.067 ns
engine tap spread, slow / fast     0.010 / 0.004 ns      0.010 / 0.003 ns      0.010 / 0.003 ns
Liberty check                      339 within            339 within            339 within
engine latches, borrow slow/fast   not checked           1.825 / 1.215 ns      1.825 / 1.215 ns
engine latches, launched s/f       not checked           +0.352 / +0.688 ns    +0.352 / +0.688 ns
engine hold buffers                1.68% (stage report)  1.74% (stage report)  1.90% (own check)
top hold buffers                   2.14% (stage report)  3.02% (stage report)  3.26% (own check)
engine utilization                 52.7% (P2, placed)    53.8%                 53.8%
hand-off views                     18                    22                    22
=================================  ====================  ====================  ====================

Release 1.0's figures that its release run did not print are those of its
layouts B5 and T6 as their records give them (Fill and density sign-off;
Sign-off RC in the flow, scan shares and scan_en timed, before column).
Every figure of this run equals r14's, as the layouts are the same. The
top's drop is 0.168% (VDD), 0.214% with the engine's over both levels.

One row was wrong in the README: the hold-buffer shares of 1.74% and 3.02%
came from the final stage's timing report, which counts only the cells
that hold repair names ``hold<N>``. The own check that judges the
specification's bar counts the delay cells too, the SRAM inputs' among
them, since a delay cell serves only hold: 837 cells and 8,339 um2 of
437,924 um2 (1.90%) in the engine, 727 cells and 7,767 um2 of 238,597 um2
(3.26%) at the top, both under 10%. The README now gives the check's
figures.

Power split (``make power-split`` on this run's outputs), typical corner,
func mode, workload seed 1, in mW, equal to r14's:

======  =====  ==========  =============  =================================  =======  =======
level   clock  sequential  combinational  macro                              total    leakage
======  =====  ==========  =============  =================================  =======  =======
engine  3.464  14.366      12.568         26.760                             57.157   0.078
top     3.089  6.591       0.297          229.084, of which engines 228.628  239.061  0.072
======  =====  ==========  =============  =================================  =======  =======

``make correlation`` on this run's sign-off outputs wrote the same tables
as before (Flow timing against sign-off); only the commit it names moved.

Layout pictures
---------------

The GDS of both levels is byte-identical to that of r13, whose pictures
stand committed: runs/pictures/tdec_engine_routed_b6.png and
runs/pictures/tdec_routed_t7.png.

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves out the kit's extra rules. They
were run after the release run, on the same GDS (the digests above), by
``signoff run`` with ``--only drc`` in the main checkout at 6f3e8f4, four
threads:

* engine: ``PASS drc 3 of 3 items passed, 1461 s``, "ran 862 KLayout
  rules, density", no marker.
* top, first run: not a valid run of the extra rules, and it did not end.
  The main checkout's sign-off folder held an engine run without DRC
  (the ``--record`` runs of r13), so the top's DRC had no earlier engine
  run with DRC and LVS passed on that GDS and checked each engine inside,
  on a flat 183 MB GDS. After 9,282 s the sign-off reported ``ERROR drc 2
  of 3 items passed`` with ``klayout exited with -9``: the machine's memory
  ran out while the fourth extra deck held 21.8 GB beside other runs.
  The main deck had ended by then with 10,240 ``metal1_pin_Offgrid``
  markers. Every one of 300 drawn at random lies on a Metal1 pin box of
  the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV`` (a box whose edge is 1 nm
  off the 5 nm grid, inside ``RM_IHPSG13_1P_COLCTRL2``), in the engines'
  single-port memories: shapes of the kit's memory layout, which the
  sign-off leaves unchecked as a black box wherever a memory is placed
  at the level being checked, and checked here only because the memories
  sat inside an engine that was checked inside. No marker lay on the
  project's own shapes. The front, wells, density and first extra decks
  had ended with no marker.
* top, second run: ``signoff run --only drc`` in the release clone, whose
  sign-off folder holds the release run's engine run (DRC and LVS passed
  on the same GDS), so that the engine stands as a black box as in every
  whole sign-off, six threads::

      PASS  drc          3 of 3 items passed, 2226 s
              note: black boxes, not checked inside: tdec_engine (passed in build/signoff/tdec_engine/report.json)
              note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist (the kit's)

  "ran 862 KLayout rules, density": no marker at the top either.

Not run
-------

The port budget tables and the fill bound were not run again: their inputs
are those of r13, and their documents name that run (Dehradun-TDEC
integration notes; Fill bound). CI (``.ci/run``) was not run on 6f3e8f4
itself; on a clean clone of 3ccd2ba, the commit that names the release
and whose design inputs are the same, it gave "ci: 6 passed, 0 failed" in
1,767 s.
