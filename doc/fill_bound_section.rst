Timing with fill
----------------

The database, the DEF and the parasitics of both levels carry no fill, so we
bound its effect on timing with extractions of our own. ``make fill-bound``
copies each level's final DEF and adds every fill shape of the level's own top
cell on Metal1 to TopMetal2 to the special wiring of VSS
(``flow/scripts/fill_into_def.py``). The extractor counts coupling to the
ground net's shapes as capacitance to ground, so every wire sees the fill as
grounded metal. Floating fill lies in series between a wire and its
neighbours and adds less, which makes the filled extraction the worst case
for setup. Fill of either kind only adds capacitance, so the extraction
without fill stays the worst case for hold, and we take the lower of the two
hold figures.

Both the plain and the filled DEF are extracted in the same way
(``flow/scripts/extract.tcl``), as the sign-off's extraction does it: the
kit's nominal rules, with each cut layer's resistance set to the technology
LEF's figure (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2
2.2 ohm), and the header of the nominal file scaled to ``*C_UNIT 1.12 PF``
for the slow corner (max RC) and ``*C_UNIT 0.88 PF`` for the fast corner
(min RC). The difference between the two sets of files is therefore the
fill alone. Timing reads the eight corner files through make variables
(``FILL_ENGINE_SPEF_base_slow`` and so on), so it can also be pointed at
parasitics that the flows write for each corner.

The target then times:

* the engine alone under its func constraints with the sign-off's branches
  (``scan_en`` low, the scan ports' shares of 55% and 37%), with on-chip
  variation, recovery and removal checks and the kit's Liberty views
  (``flow/checks/engine_timing.tcl``);
* the top flat with each engine's parasitics on its instance, in func and
  shift mode, by the flat timing script of the own checks;
* the tree report, once with each corner's parasitics, because the report
  reads one file for both corners. The engine's own clock arrivals, which
  the report adds to its taps, are written again from the same parasitics
  by the engine's view script.

The target stops when a filled extraction has no more capacitance than the
plain one, nominal or at either corner, and fails on a missing input, a
failed step or a figure that it cannot read. ``make fill-bound-bad`` runs it
on the engine's unfilled GDS and passes only when it stops with::

    FAIL fill capacitance tdec_engine nominal: 179.003 pF with fill, no more than 179.003 pF without, so the extraction did not count the fill

Not covered:

* Activ and GatPoly fill, since the rules model the metals alone.
* Coupling across an engine's outline, between the top's fill 2 um outside
  it and the engine's wires, or between the engine's fill and the top's
  TopMetal2 over it. Neither level's extraction holds both sides.
* The coupling that floating fill adds between neighbouring wires, which
  would matter for crosstalk. Crosstalk is not timed anywhere.
* The DEF reader refuses a rectangle whose sides are both odd in database
  units, so such cut pieces (1,223 at the engine, 495 at the top) are
  widened by 1 nm, which keeps the bound pessimistic.

Figures
~~~~~~~

The figures come from ``make fill-bound`` at commit 547f39a on layouts B5
and T6, the final stages of the whole run of 4039a99 (Scan budgets, extra
rules and antennas in a whole run), copied into a build folder of their own.
Every stage stamp was current there, and the GDS and fill stages of both
levels ran again and wrote GDS files byte-identical to that run's. The
target took 96 s on two threads with a peak of 0.72 GB: each extraction
under 3 s and 0.48 GB, each flat timing session 5 to 7 s and 0.71 GB. Fill
into the DEF took under 5 s a level.

.. include:: generated/fill_bound.rst

The capacitance by layer comes from a run by hand with the layers one at a
time (``fill_into_def.py --layers``), on the same inputs and with the same
extraction. The single layers add up to more than all layers together,
because fill on one layer shields the wires from fill on the next.

==========  ===========  ===============  ===========  ===============
layer       engine       engine, added    top          top, added
            shapes       (pF)             shapes       (pF)
==========  ===========  ===============  ===========  ===============
Metal1      10,615       0.11             4,755        0.06
Metal2      153,303      2.23             137,772      1.60
Metal3      149,189      4.30             139,015      3.82
Metal4      161,276      7.40             142,665      5.87
Metal5      234,519      5.75             177,135      4.71
TopMetal1   12,152       3.83             7,350        1.96
TopMetal2   7,625        0.28             5,934        0.23
all         728,679      22.25            614,626      18.18
==========  ===========  ===============  ===========  ===============

With grounded fill every figure keeps positive slack at both corners. The
worst setup loss is at the slow corner, 164 ps in func mode, where the
worst path stays on the recursion loop (``u_recursion.first_correction[31]``
of an engine) and falls from +0.569 ns to +0.405 ns, and 195 ps in shift
mode. The engine alone loses 48 ps on its worst path, from a scan output
latch to ``scan_out[0]``, and about 160 ps on the recursion loop (0.57 ns to
0.41 ns). The clock nets gain a larger share than the average at both
levels in spite of their wider keep-out, and ``clk`` insertion over both
levels grows by 191 ps at the slow corner and skew by 38 ps, both far inside
their limits of 5.1 ns and 0.7 ns. The input lockup latches borrow up to 0.650 ns of their
4.688 ns. Hold improves with fill at every corner, so the hold bound is the
figure without fill, +0.057 ns at the fast corner, at a memory data input
inside ``u_engine0``.

The figures without fill lie below those of the flat timing check
(+0.713 ns setup at the slow corner, +0.108 ns hold at the fast one), because
that check reads the flows' nominal extraction at both corners, with the
flows' own via resistances of 2 ohm and less. At the fast corner the scaling
and the via resistances together take 51 ps of hold, more than fill moves
any hold figure.

As a cross-check we ran OpenROAD's extractor, which the sign-off uses, by
hand on the same plain and filled DEFs. Its plain totals equal those of the
sign-off's own parasitics, and fill adds 11.8% at the engine (170.62 to
190.72 pF) and 12.3% at the top (132.81 to 149.14 pF). The router's
extractor, which the target runs, gives 4.9% and 4.3% more capacitance
without fill and a slightly larger share added by fill, so its figures are
the more pessimistic of the two. No timing was run on the cross-check's
parasitics.
