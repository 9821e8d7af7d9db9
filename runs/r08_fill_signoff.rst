Fill and density at both levels (B5, T6)
========================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 1cd09bc, with an empty home folder and an empty build folder, and
``make handoff`` after it. It rebuilt both levels from synthesis to the
filled GDS, ran the sign-off command on the engine and then on the top with
the kit's density rules on, and then the own checks and the routed checks.
``make signoff`` ended with exit 0 after 105 minutes on 4 threads, beside
other runs on the machine. ``lock`` was not applicable in the clone, which
has no locked files beside it. The figures went into runs/signoff.csv.

What changed since B4 and T5
----------------------------

* Decap cells fill the rows ahead of detailed routing at both levels
  (ef84607). B4 had 32.3% Activ and 25.3% Metal1 over the die, below the
  kit's 35%; the rows' decap cells bring the engine to 38.1% and 39.9%
  before any drawn fill. The engine's slack did not move. This engine is
  layout B5.
* A fill stage after the GDS merge at both levels (1cd09bc, and doc/fill.rst
  for its shapes and keep-outs). Fill is in the GDS alone: the database, the
  DEF and the parasitics that timing reads are the files of stage
  ``11_final``, unchanged by fill, and a run of the fill stage with the
  merged report (b41ec13) wrote byte-identical GDS files.
* The collector's 68 output and skid registers sit in a region at the
  spine's east end, beside the ``dout_*`` pins (5b768a5). At the slow corner
  the ``dout_*`` output path went from +2.56 to +3.45 ns and ``dout_ready``
  into the output stage from +2.22 to +0.97 ns, which now carries a hold
  pad since the register sits at the pin.
* The TopMetal2 straps moved to centres at 10 um modulo 50 um, which the
  spine's centre line mirrors onto themselves (f91838f), so that one set of
  TopMetal2 fill rows in the engine lies clear of the straps in all four
  placements. The engine's feed points were written again; north and south
  engines now share them.
* The top's drop analysis is fed at both ends of each TopMetal2 strap
  (140 points), as the specification says, instead of along the straps'
  whole pin shapes (44b3da4).
* The constraints say where every port delay counts from. Flat timing
  reports lockup latches by their borrow, the Liberty check and the port
  budget tables are new, and the duplicated procedures of both flows were
  merged; each rebuild of a layout from those changes alone gave
  byte-identical DEFs and reports.
* The top is layout T6.

Engine (B5)
-----------

::

    PASS  lvs          12 of 12 items passed, 606 s
    PASS  drc          3 of 3 items passed, 1876 s
    PASS  slack        39 of 39 items passed, 1880 s
    PASS  ir           2 of 2 items passed, 2096 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS tdec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    drc deck | ran 862 KLayout rules, density
    ir drop/VDD | 0.044917 % (at most 1.5), 0.539 mV at rebuffer997 (1044.99, 460.992)

Top (T6)
--------

::

    PASS  lvs          11 of 11 items passed, 1391 s
    PASS  slack        45 of 45 items passed, 1616 s
    PASS  ir           2 of 2 items passed, 1997 s
    PASS  drc          3 of 3 items passed, 2837 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            error outline_aspect: this run measured no figure width_um; [...] [open: the locked goal divides width_um by height_um [...]]
    SIGNOFF OPEN tdec (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

    drc deck | ran 590 KLayout rules, density
    ir drop/VDD | 0.21858 % (at most 1.5), 2.62 mV at _10019_ (1076.6, 1659.02)
    ir drop/VSS | 0.14358 % (at most 1.5), 1.72 mV at clock_root (1730.16, 15.509)

The top is not signed off: its verdict is OPEN, and the one open item is the
locked outline aspect goal, which divides ``width_um`` by ``height_um``,
figures that no check of a block run measures. The die is 3,460.32 by
3,522.96 um (``die_width_um``, ``die_height_um``), a ratio of 0.982 inside the
goal's 0.95 to 1.05. Both die area goals passed.

Own and routed checks
---------------------

::

    own checks: 12 passed, 0 failed
    PASS flat timing func slow: setup 0.713 ns, hold 0.299 ns
    PASS tree report slow: engine taps within 0.010 ns, insertion 2.382 ns, skew 0.108 ns over both levels
    PASS liberty check slow: 339 figures within 5% or 0.05 ns
    routed checks: 6 passed, 0 failed

Flat timing: setup +0.713 ns slow and +1.506 ns fast, hold +0.299 ns and
+0.108 ns; 16 lockup latches, the largest borrow 0.140 ns of 4.688 ns
(``u_engine2/scan_lockup_in_1``, slow), the paths they launch +0.747 ns;
``clk`` insertion 2.406 and 1.042 ns, skew 0.110 and 0.055 ns. Spine
registers' mean arrival 2.194 ns against the engines' 2.212 to 2.223 ns
(slow).

Before and after
----------------

===================================  ====================  ====================
figure                               B4, T5 (3aa0e86)      B5, T6 (1cd09bc)
===================================  ====================  ====================
engine verdict                       PASS, no density      PASS, density on
top verdict                          PASS, no density      OPEN (locked goal)
engine setup, hold                   +0.906, +0.082 ns     +0.906, +0.082 ns
top setup, hold                      +0.855, +0.140 ns     +0.727, +0.106 ns
flat setup, slow                     -0.000 ns (latch)     +0.713 ns
flat hold, slow and fast             +0.294, +0.106 ns     +0.299, +0.108 ns
insertion, flat, slow and fast       2.387, 1.035 ns       2.406, 1.042 ns
skew, flat, slow and fast            0.101, 0.063 ns       0.110, 0.055 ns
engine static drop                   0.048%                0.045%
top static drop                      0.036% (pin shapes)   0.219% (strap ends)
power, whole subsystem               236.4 mW              237.1 mW
engine Activ, Metal1 (global)        32.3%, 25.3%          39.4%, 41.2%
top hold buffers                     1.84%                 2.14%
===================================  ====================  ====================

The top's setup moved from +0.855 to +0.727 ns at a staging buffer's read
path (``u_stage_ram0.u_macro/A_DOUT[24]`` to ``u_stage_ram0.rdata[24]``),
and its drop rose because the straps are now fed at their ends, as the
chip will feed them.

Not run or not checked
----------------------

* The extraction does not see fill, so every timing figure leaves out the
  coupling of the floating fill to signal and clock wires. Clock wires keep
  1 um from fill (6 um on the top metals) to keep that small on the trees;
  signal wires keep the rule's 0.42 um.
* The kit's extra DRC rules ran at the engine (862 rules with density) but
  not at the top (590 rules), whose configuration left them out.
* ``signoff run --release`` was not run at either level.
* The drops of both levels are two runs, 0.264% added, not one analysis.

.. image:: pictures/tdec_routed_t6.png
   :width: 60%

.. image:: pictures/tdec_engine_routed_b5.png
   :width: 40%
