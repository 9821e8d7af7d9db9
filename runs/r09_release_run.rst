Release run from a clean checkout (release 1.0)
===============================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` and then ``make handoff``
ran in a fresh clone of commit 1a87bca, with an empty home folder and an
empty build folder. No design input changed after commit 1cd09bc, whose
run is recorded in Fill and density at both levels, so the layouts are
again B5 and T6. ``make signoff`` took 101 minutes on 4 threads beside
other runs and ended with exit 2, because the top's release run failed.
``make handoff`` then wrote every view in 14 s.

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 1461 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 2854 s
    ERROR goals        2 of 3 items passed, 0 s
            error outline_aspect: this run measured no figure width_um; [...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL tdec (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults
    own checks: 12 passed, 0 failed
    routed checks: 6 passed, 0 failed

A release allows no open item, so the top's locked outline aspect goal,
which is OPEN in an ordinary run, fails here. It is the only failure at
either level. The record check of both levels passed against
runs/signoff.csv, so every recorded figure lies within 2% of the run at
1cd09bc.

Against the README
------------------

=========================================  ============================  ============================
figure (README, Targets and results)       README (r08, 1cd09bc)         release run (1a87bca)
=========================================  ============================  ============================
engine verdict                             SIGNOFF PASS                  SIGNOFF PASS, --release
top verdict                                SIGNOFF OPEN (locked goal)    SIGNOFF FAIL, --release, on
                                                                         the same goal alone
engine setup, hold                         +0.906, +0.082 ns             +0.906, +0.082 ns
engine static drop                         0.045%                        0.045%
top setup, hold                            +0.727, +0.106 ns             +0.727, +0.106 ns
power, whole subsystem                     237.1 mW                      237.1 mW
engine die area                            2,618,000 um2                 2,618,000 um2
top die area                               12,190,569 um2                12.191e6 um2
steady-state throughput                    24.69 Mb/s                    24.69 Mb/s
own checks, routed checks                  12 of 12, 6 of 6              12 of 12, 6 of 6
Liberty check, slow and fast               339 figures within each       339 figures within each
hand-off views                             18, manifest of 1cd09bc       18, the same SHA-256 sums
=========================================  ============================  ============================

The hand-off manifest of this run (doc/handoff_manifest.rst) differs from
the one of 1cd09bc only in its header: every view has the same size and
SHA-256 sum, so both runs built the same GDS, LEF, Liberty, netlists,
parasitics and constraints.

Not run or not checked
----------------------

* The kit's extra DRC rules, which a release of this size leaves out.
* The drop and timing figures other than those above were not compared
  line by line; the record check held the recorded ones to 2%.
