Whole sign-off from a clean checkout (B4, T5)
=============================================

``make signoff THREADS=4`` ran in a fresh clone of commit 3aa0e86, with an
empty home folder and an empty build folder. It rebuilt both levels from
synthesis to GDS, ran the sign-off command on the engine and then on the
top, and then the project's own checks on the routed layouts and the two
checks that need both levels routed. It ended with exit 0 after 44 minutes
on 4 threads. ``lock`` was not applicable in the clone, which has no locked
files beside it; the working checkout's ``make ci`` compares the lock.

What changed since T4
---------------------

* The engine's flow and the top's flow share their stage procedures and the
  GDS merge (8d9b5b8). The engine's final DEF and views came out
  byte-identical to B4's, and its GDS equal to B4's by an XOR of every
  layer, so the engine's layout is still B4.
* The top's tree now adds to each engine tap the engine's arrivals from its
  ``clk`` pin, written with the engine's timing views, one corner a
  session, without the port's driving cell (7649606). Before, the figures
  counted a ``sg13g2_buf_2`` on the engine's root wire that the top's tree
  replaces, and flat timing put the spine's registers 0.111 ns (slow) and
  0.037 ns (fast) after the engines' mean where the tree report claimed
  +0.006 and -0.007 ns. The spine tap moved from 1.405 to 1.285 ns (slow).
  The rebuilt top is layout T5.
* The engine's sign-off feeds its grid at the 420 VDD and 448 VSS points
  where the top's TopMetal2 straps cross its TopMetal1 pins (3c87ecf),
  instead of at every pin.

Engine (B4)
-----------

::

    PASS  slack        39 of 39 items passed, 687 s
    PASS  clocks       10 of 10 items passed, 762 s
    PASS  ir           2 of 2 items passed, 784 s
            note: static, with ideal supplies: VDD at the 420 points of power.sources; VSS at the 448 points of power.sources
    PASS  drc          3 of 3 items passed, 927 s
    PASS  lvs          12 of 12 items passed, 373 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.906 ns and hold +0.082 ns, skew 0.091 ns, 56.6 mW, as recorded in Engine
sign-off.
Static drop 0.048% (0.572 mV) with the real feed points.

Top (T5)
--------

::

    PASS  slack        45 of 45 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 519 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  lvs          11 of 11 items passed, 932 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1501 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tdec: 30 passed; not applicable: lock, frozen, rebuilt, faults

============================================  ==========  ==========
figure (sign-off's report)                    T4          T5
============================================  ==========  ==========
setup slack, slow, func                       +0.845 ns   +0.855 ns
hold slack, fast                              +0.128 ns   +0.140 ns
clock skew at the top                                     0.125 ns
``clk`` mean arrival, slow                                2.262 ns
static drop                                   0.036%      0.036%
power, typical corner                         236.4 mW    236.4 mW
cells over all levels                         107,889     107,889
============================================  ==========  ==========

The engine's static drop and the top's add up to at most 0.084% of the
supply where the worst points of both levels coincide, against 1.5% at each
level. That sum is reasoning from the two runs; no run models both grids at
once.

Own checks on the routed layouts
--------------------------------

::

    own checks: 12 passed, 0 failed
    PASS flat timing func slow: setup -0.000 ns, hold 0.294 ns, clk insertion 2.387 ns, skew 0.101 ns
    PASS flat timing func fast: setup 1.186 ns, hold 0.106 ns, clk insertion 1.035 ns, skew 0.063 ns
    PASS flat timing shift slow: setup 4.265 ns, hold 0.294 ns, clk insertion 2.387 ns, skew 0.101 ns
    PASS flat timing shift fast: setup 7.424 ns, hold 0.106 ns, clk insertion 1.035 ns, skew 0.063 ns
    PASS tree report slow: engine taps within 0.014 ns, insertion 2.356 ns, skew 0.106 ns over both levels
    PASS tree report fast: engine taps within 0.005 ns, insertion 1.026 ns, skew 0.054 ns over both levels
    routed checks: 4 passed, 0 failed

Flat setup of -0.000 ns is a lockup latch at an engine's scan input that
borrows exactly; the worst register path in flat timing has +0.72 ns at the
slow corner, inside an engine, as in the engine's own final stage (+0.725).
The worst flat hold, +0.106 ns at the fast corner and +0.294 ns at the slow
one, is inside the engines and equals the engine's own final stage, so
placing the engines in the top did not worsen their hold. Across each
engine's boundary, the worst flat hold is +0.258 ns (fast, ``u_engine0``);
the worst setup across a boundary at the slow corner is a scan lockup latch
that borrows (0.000 ns at ``u_engine1`` and ``u_engine3``), and at the fast
corner +1.186 ns (``u_engine1``).

In flat timing the spine's registers meet the engines' mean arrival within
0.009 ns at the slow corner (spine 2.196 ns, engines 2.190 to 2.205 ns) and
0.025 ns at the fast corner (spine 0.923 ns, engines 0.943 to 0.948 ns).

CI on a clean clone
-------------------

``.ci/run`` in a fresh clone of ddff478 (the code of 3aa0e86 with two
document fixes), with an empty home folder, ended with ``ci: 6 passed, 0
failed`` in 18 minutes on 4 threads. Its last step built both levels
through routing again and gave the same flat timing and tree figures as the
run above, so the layouts repeat.

Recorded figures
----------------

The record check passed in both runs (within 2% of ``runs/signoff.csv``). A
second run of the top's slack, clocks, drop and power checks with
``--record`` then renewed the top's slack and power figures in
``runs/signoff.csv`` to T5's (setup +0.855 ns, hold +0.140 ns, 236.4 mW);
the engine's figures are B4's and did not move.

Not run
-------

The kit's extra DRC rules and its density rules are not part of the
configuration (it sets ``extra_rules = false`` and asks for no density
check), and no metal fill is drawn. One trial, with the engine's
configuration copied outside the project and ``density = true`` added, ran
the drc check on B4's GDS and failed on minimum density, as a layout
without fill must::

    fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
    fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
    fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

The same global rule failed on Metal2 to Metal5, and the window rule on
Metal1 (5 windows) and Metal2 to Metal5 (12 each). A fill step for Activ,
GatPoly, Metal1 to Metal5 and the top metals is open at both levels. The
stricter antenna deck of the sign-off command's closing notes ran on T3's
GDS only (Top back end, Routing).

.. image:: pictures/tdec_routed_t5.png
   :width: 60%
