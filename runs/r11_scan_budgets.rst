Scan budgets, extra rules and antennas in a whole run
=====================================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` and then ``make handoff``
ran in a fresh clone of commit 4039a99, with an empty home folder and an
empty build folder. It rebuilt both levels from synthesis to the filled
GDS, ran the whole sign-off of the engine and then of the top, with the
kit's density rules and its extra DRC rules at both levels, and then the own
checks, the routed checks and the GDS checks. The figures went into
runs/signoff.csv. ``make signoff`` ended with exit 0 after 149 minutes on 4
threads, beside a CI run, and ``make handoff`` took 10 s after it. The
layouts are B5 and T6 again: every DEF, netlist,
parasitics file, Liberty view and GDS equals that of 9cc5a24 (Rebuild on a
new machine, antennas and extra rules on T6).

What changed since 9cc5a24
--------------------------

* The engine's scan ports have budgets that the top keeps (ff1135f, and
  Dehradun-TDEC specification, Port budgets). The top's own scan ports give
  the tester 25% of the period, and the spine's buffers come on top, so the
  old 25% left the top's side over budget by up to 1.334 ns. Func mode now
  gives the top 55% of the period on scan inputs and 37% on scan outputs,
  shift mode 37.5% both ways. The layout flow keeps 25% on these ports, so
  no layout changed; the sign-off and the hand-off constraints carry the
  new shares. ``make port-budgets`` measures the scan groups in shift mode
  too.
* The top's sign-off runs the kit's extra DRC rules (3217c75), as the
  engine's always did.
* ``make signoff`` ends with the GDS checks: the kit's antenna deck in a
  stricter copy on the filled top GDS, and its bad input (fea6dc0).
* ``make handoff`` copies the GDS after the fill stage that writes it, so it
  runs in an empty build folder (8f0d8cb).
* The flow scripts of both levels share their repeated procedures (merge
  89ba4af). A rebuild of both levels from synthesis to fill gave
  byte-identical databases, DEFs, netlists, parasitics, views, reports and
  filled GDS files, and unfilled GDS files that differ in their header
  dates alone.

Verdicts
--------

::

    PASS  lvs          12 of 12 items passed, 750 s
    PASS  slack        39 of 39 items passed, 899 s
    PASS  drc          3 of 3 items passed, 2258 s
    PASS  ir           2 of 2 items passed, 2370 s
    SIGNOFF PASS tdec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  slack        45 of 45 items passed, 2407 s
    PASS  ir           2 of 2 items passed, 3011 s
    PASS  drc          3 of 3 items passed, 3100 s
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF OPEN tdec (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record
    own checks: 12 passed, 0 failed
    routed checks: 6 passed, 0 failed
    PASS antenna antenna_top: no marker in 31 rules
    check-antenna-top: passed in 1674 s
    PASS check-antenna-bad: the check failed as it must, with: FAIL antenna antenna_bad: 12 markers in 6 rules
    GDS checks: 2 passed, 0 failed

    engine drc deck | ran 862 KLayout rules, density
    top drc deck    | ran 862 KLayout rules, density
    engine setup/func/slow_1p08V_125C | 0 ns (at least 0), scan_in[0] to scan_lockup_in_0/D
    engine output_setup/func/slow_1p08V_125C | 0.45137 ns (at least 0), scan_lockup_out_0/Q to scan_out[0]
    engine setup/shift/slow_1p08V_125C | 3.8116 ns (at least 0), scan_in[0] to scan_lockup_in_0/D

``lock`` and ``record`` were not applicable in the clone, which has no
locked files beside it and renews the record. The top's one open item is
the locked outline aspect goal, as before.

Before and after
----------------

=================================================  ======================  ======================
figure                                             9cc5a24 (r10)           4039a99 (this run)
=================================================  ======================  ======================
engine ``setup_slack_ns``, slow                    +0.906 ns               0 (latch borrow)
engine worst flop-to-flop setup, slow              +0.906 ns               +0.906 ns
engine scan outputs, func, slow                    +1.605 ns at 25%        +0.451 ns at 37%
engine scan inputs, shift, slow                    +8.812 ns at 25%        +3.812 ns at 37.5%
engine hold, fast                                  +0.082 ns               +0.082 ns
top's side of the engine scan inputs, func, slow   -1.334 ns               +1.551 ns
top's side of the engine scan outputs, func, slow  -0.731 ns               +0.423 ns
top's side of the engine scan ports, shift, slow   not measured            +3.666 ns
top setup, hold                                    +0.727, +0.106 ns       +0.727, +0.106 ns
top DRC rules                                      590, density            862, density
antenna deck on the filled top GDS                 not in the run          no marker in 31 rules
flat timing, func, slow                            +0.713 ns, hold +0.299  +0.713 ns, hold +0.299
drop, engine and top                               0.045%, 0.219%          0.045%, 0.219%
power, whole subsystem                             237.1 mW                237.1 mW
=================================================  ======================  ======================

The engine's sign-off figure ``setup_slack_ns`` is now 0 because the scan
input lockup latches borrow: the top's side may deliver a scan input up to
5.288 ns after the mean clock arrival, after the latch opens, and the latch
passes it on before it closes at the next rising edge. The latches borrow
1.669 ns of their 4.695 ns at the slow corner, and the paths they launch
into the first scan flops keep +2.138 ns. Every flop-to-flop path of the
engine keeps +0.906 ns, as before. The top's-side figures come from ``make
port-budgets`` (Dehradun-TDEC specification, Port budgets).

Hand-off views
--------------

``make handoff`` wrote the 18 views (doc/handoff_manifest.rst). Against
release 1.0 (1a87bca) only the engine's two constraint files differ, which
carry the new scan budgets; every GDS, LEF, Liberty view, netlist and
parasitics file has the same SHA-256 sum. The manifest calls the tree
uncommitted because ``--record`` had rewritten runs/signoff.csv and Python
had written byte-code folders, which the repository now ignores.

``make port-budgets`` on this run's build wrote the committed tables of the
specification's Port budgets again, with the same figures and this run's
stage digests.

Not run or not checked
----------------------

* No release run (``--release``) was made of this commit, so release 1.0
  stays at 1a87bca.
* The extraction does not see fill, so every timing figure leaves out the
  fill's coupling.
* The layout flow times the engine's scan ports at 25%, so the router's
  repair never sees the sign-off shares; the sign-off and flat timing
  judge them.
* The drops of both levels are two runs, 0.264% added, not one analysis.
* The antenna check's bad input is one flat cell; no broken copy across an
  engine's edge was tried.

.. image:: pictures/tdec_routed_t6.png
   :width: 60%
