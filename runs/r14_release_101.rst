Release run of 710454a (release 1.0.1 candidate)
================================================

``make handoff HANDOFF_RELEASE=1`` and then ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=10`` ran in a fresh clone of commit
710454a, with an empty home folder and an empty build folder, the layouts on
four threads. The layouts are B6 and T7 again: every stage's inputs equal
those of 29fb73f (r13), and the hand-off SPEF and GDS carry the digests of
the working build of r13. ``make handoff`` took 1,189 s, the sign-off of
the engine 838 s and of the top 2,791 s (its DRC), both on 10 cores.

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 803 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 2791 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_aspect
    SIGNOFF FAIL tdec (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
    own checks: 12 passed, 0 failed
    routed checks: 8 passed, 0 failed
    PASS antenna antenna_top: no marker in 31 rules
    GDS checks: 2 passed, 0 failed
    release_run: signoff exit 2 after 5830 s
    manifest: 22 views of tdec_engine, tdec in build/handoff/MANIFEST.rst, release manifest of commit 710454a, a clean tree

The engine is signed off under ``--release``. The top passed every check of
the design, the goals among them (outline aspect 0.98222), and failed the
record check alone: runs/signoff.csv had no row for ``outline_aspect``. The
record of 710454a was written by sign-off runs with ``--only`` (r13), which
left out the goals check, so the figure that the renewed lock now measures
was never recorded. Every recorded figure of both levels that had a row lay
within 2% of it. A run of the lock, placement, bench and goals checks with
``--record`` then wrote the row (commit after this record). A release needs
a new release run at a commit that holds it, so 710454a is not released.

Top again under --release at 6e18e0d
------------------------------------

After the row was written, the same clone was checked out at 6e18e0d
(whose design inputs equal 710454a's) and the top alone was signed off
again under ``--release`` on 12 cores, on the layouts and the engine's
release run already in its build folder::

    PASS  drc          3 of 3 items passed, 2513 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tdec: 30 passed; not applicable: lock, frozen, rebuilt, faults

This is no release run: the build folder was not empty and ``make signoff``
did not run as a whole. It shows that the record row was the only fault.

Figures
-------

=================================  ====================  ====================  ====================
figure                             release 1.0 (r09)     r13 (29fb73f)         r14 (710454a)
=================================  ====================  ====================  ====================
engine setup_slack_ns              0.906                 0 (latches)           0 (latches)
engine hold_slack_ns               0.082                 0.100                 0.100
engine power_mw                    56.65                 57.16                 57.16
engine cell_area_um2               426,910               437,924               437,924
top setup_slack_ns                 0.727 (T6, r11)       0.733                 0.733
top hold_slack_ns                  0.106 (T6, r11)       0.149                 0.149
top power_mw                       237.11                239.06                239.06
top outline_aspect                 not measured          0.982 (goals run)     0.98222
flat func setup, slow / fast       +0.713 / +1.506 ns    +0.618 / +1.471 ns    +0.618 / +1.471 ns
flat hold, slow / fast             +0.299 / +0.108 ns    +0.262 / +0.077 ns    +0.262 / +0.077 ns
tree insertion, slow / fast        2.382 / 1.033 ns      2.533 / 1.079 ns      2.533 / 1.079 ns
tree skew, slow / fast             0.108 / 0.047 ns      0.144 / 0.067 ns      0.144 / 0.067 ns
Liberty check                      339 within            339 within            339 within
hand-off views                     18                    22                    22
=================================  ====================  ====================  ====================

In release 1.0 the engine's setup figure was the flop paths' +0.906 ns,
because the engine's scan budgets then kept the latches from borrowing;
since the new budgets its figure is 0 at the latches (Sign-off RC in the
flow, scan shares and scan_en timed). The README's figures are those of r13
and r14, which agree.

Power split (``make power-split`` on this run's outputs), typical corner,
func mode, workload seed 1, in mW:

======  =====  ==========  =============  =================================  =======  =======
level   clock  sequential  combinational  macro                              total    leakage
======  =====  ==========  =============  =================================  =======  =======
engine  3.464  14.366      12.568         26.760                             57.157   0.078
top     3.089  6.591       0.297          229.084, of which engines 228.628  239.061  0.072
======  =====  ==========  =============  =================================  =======  =======

Not run
-------

The kit's extra DRC rules are left out of a release run above 10,000 cells.
The stricter antenna deck on the filled top GDS took 1,806 s. The correlation and the fill bound were run
on these layouts from the working build (Flow timing against sign-off, Fill
bound).
