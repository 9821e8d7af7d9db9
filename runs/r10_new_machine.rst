Rebuild on a new machine, antennas and extra rules on T6
=========================================================

The build folder of the main checkout was lost with the machine it lay on,
so ``make signoff THREADS=4`` ran once more at commit 9cc5a24 (no design
input changed since 1cd09bc), with an empty build folder, on a new machine
of 15 cores and 48 GB. It rebuilt both levels from synthesis to the filled
GDS and ran the whole sign-off of each, the own checks and the routed
checks, in 115 minutes beside two other builds. The layouts are again B5
and T6.

Two checks that no earlier run made on T6 then ran on the same GDS: the
kit's antenna deck in its stricter copy, and the kit's extra DRC rules at
the top.

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 1761 s
    PASS  ir           2 of 2 items passed, 1968 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2224 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    OPEN  goals        2 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN tdec (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    own checks: 12 passed, 0 failed
    routed checks: 6 passed, 0 failed

The record check passed at both levels, and every figure of the report
equals that of the 1cd09bc run (Fill and density at both levels): setup
+0.906 and +0.727 ns, hold +0.082 and +0.106 ns, drop 0.045% and 0.219%,
power 56.6 and 237.1 mW, die areas 2,618,000 and 12,190,569 um2. The
machine's change moved no figure. The top's one open item is still the
locked outline aspect goal.

Antennas on the merged GDS
--------------------------

``make check-antenna-top`` (Dehradun-TDEC own checks, Antennas on the
merged GDS) ran the kit's antenna deck, with every net that has no diode
held to the ratio of 200, on the filled ``tdec.gds`` of T6, which holds the
four engines' layouts:

::

    PASS antenna antenna_top: no marker in 31 rules
    check-antenna-top: passed in 1498 s

    PASS check-antenna-bad: the check failed as it must, with: FAIL antenna antenna_bad: 12 markers in 6 rules

The deck reads the merged layout, so it judges the nets that cross an
engine's edge with the gates and wires on both sides, which the router's
own check, reading the engine's abstract, cannot do. None of them is over
the rule with the diodes that the top's flow puts beside each engine input
and beside each gate that an engine drives.

Extra DRC rules at the top
--------------------------

The engine's ordinary sign-off has always run the kit's extra rules (862
rules with density, against 590 without them); only a release leaves them
out. The top's configuration set ``extra_rules = false``, on the sign-off
command's estimate of over an hour at this size. A copy of the top's
configuration with the rules on ran ``signoff run --only drc -j 4`` on T6:

::

    PASS  drc          3 of 3 items passed, 1900 s
    deck | ran 862 KLayout rules, density
    drc_violations = 0

The six parts of the extra rules took about 20 minutes side by side, and
the whole check 32 minutes, so commit 3217c75 turns them on in the top's
ordinary run too.

Not run or not checked
----------------------

* The antenna deck and the extra rules ran on T6 as built here, and not yet
  in a whole run of the top; the next whole run includes both.
* The antenna check's bad input is one flat cell. No broken copy with an
  antenna across an engine's edge was tried.
* ``make handoff`` was not run.
