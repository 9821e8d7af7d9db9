Fill
====

Both levels get metal and active fill in their GDS, after routing and
outside the layout database. ``flow/scripts/fill.py`` runs in KLayout as
stage ``13_fill`` of each flow. It reads the level's unfilled GDS
(``*_unfilled.gds``, which stage ``12_gds`` streams from the final DEF) and
the final DEF, and writes the GDS that the sign-off command reads
(``tdec_engine.gds``, ``tdec.gds``) with a density report in
``reports/13_fill_density.txt``. Fill is drawn as plain rectangles on the
kit's filler datatype 22 in the level's own top cell, as the sign-off command
requires, so no cell is added and no device layer lies over a cell.

The same input gives the same bytes: the squares are joined in a fixed
order and the GDS is written without time stamps. We saw this by running the
engine's stage twice on the same input and comparing the files.

Layers and levels
-----------------

==========  ================================  ==========================================
layer       engine                            top
==========  ================================  ==========================================
Activ       outside every cell                outside every cell and engine
GatPoly     outside every cell                outside every cell and engine
Metal1      whole die, not over memories      spine and channels, not over memories
Metal2-4    whole die, not over memories      spine and channels, not over memories
Metal5      whole die                         spine and channels
TopMetal1   whole die                         spine and channels
TopMetal2   rows between the top's straps     whole die, where the engines leave room
==========  ================================  ==========================================

Each engine carries its own fill, so the top fills only around the engines
on every layer but TopMetal2, which the top alone draws over them.

Shapes and spacing
------------------

The die is cut into tiles 100 um wide and 26 rows (98.28 um) high that start
on a row. Each tile holds a square pattern that starts half a gap inside it,
so tiles can take different patterns and keep the fill-to-fill space across
their borders. A square is placed where no obstacle, grown by its space,
touches it. Every space below is the kit's rule plus 0.05 um.

==========  ===================================  ==========  ==========  ==========
layer       squares (um)                         to drawn    between     min width
==========  ===================================  ==========  ==========  ==========
Activ       4 at 4.6, then 2 at 2.6, then cut    0.45        0.5         1.0
GatPoly     4 at 4.9, then 2 at 2.9, then cut    1.15        0.9         0.7
Metal1      2 x 2.3 between the rails            0.45        0.5         1.0
Metal2-5    2 at pitches from 4.0 to 2.5         0.45        0.5         1.0
TopMetal1   8 at pitches from 16 to 11.5         3.05        3.5         5.0
TopMetal2   8 at pitches from 16 to 11.5 (top)   3.05        3.5         5.0
==========  ===================================  ==========  ==========  ==========

On the metals each tile takes the sparsest pitch that brings the tile to
43% (40% on the top metals), so the density stays near the middle of the
kit's limits and does not swing between open and crowded areas. A tile that
the densest pitch cannot bring there also gets its leftovers, as do Activ
and GatPoly everywhere: squares of a finer pattern (1.5 um at 2.0 um, 1.2 um
at 2.1 um on GatPoly, 8 um at 11.5 um on the top metals) cut to the free
area, kept where the cut piece is still a rectangle of the minimum width.
The cut pieces reach the narrow gaps between routed wires, where a square
on a fixed grid rarely fits.

Metal1 fill is 2.3 um high and aligned to the rows, which leaves 0.52 um to
each rail and fills the rows of filler cells. No fill shape is wider than
4 um on Activ and GatPoly, 2 um on Metal1 to Metal5 and 10 um on the top
metals, within the kit's maximum filler widths of 5 um and 10 um.

Activ keeps 1.15 um from Cont and GatPoly, 1.05 um from NWell, nBuLay and
TRANS, and 1.55 um from PWell:block. GatPoly keeps 1.15 um from Activ,
GatPoly, Cont, pSD, nSD:block, SalBlock, NWell, nBuLay and TRANS, and also
from Activ fill, since GatPoly fill over Activ fill would draw a transistor.
Activ is filled first because it is the layer short of its minimum, so
GatPoly fill finds little room left.

Keep-outs
---------

* Cell outlines (standard cells, filler cells, memories, engines) get no
  Activ or GatPoly fill, because the sign-off command allows no device layer
  over a cell and the cells' own layers reach their outlines.
* Memories get no Metal1 to Metal4 fill, and 1 um around them, because
  their LEF obstructs those layers and their inside is the kit's.
* Clock wires get 1 um on Metal1 to Metal5 and 6 um on the top metals,
  where the rule asks 0.42 um and 3 um, so that fill adds little coupling
  to the trees. They are the wires, patches and vias of every net marked
  ``USE CLOCK`` in the final DEF (550 nets at the engine and 479 at the top
  on B7 and T8, r18).
* Supply straps are drawn metal and keep the rule's space like any wire.
* Fill stays 1 um (1.5 um on the top metals) inside the die edge, and the
  top's fill stays 2 um (3 um on TopMetal1) outside each engine, so that the
  top's and the engine's fill keep their space across the outline.

TopMetal2 at the engine
-----------------------

The engine draws no TopMetal2, because the top's supply straps cross it on
that layer, yet the density deck asks 25% of TopMetal2 of the engine too.
The straps are 10 um wide every 50 um, with their centres at 10 um modulo
50 um from the bottom of the die. The spine's centre line mirrors that set
onto itself, so the mirrored north engines see the straps at the same
places in their own coordinates as the south ones (commit f91838f). The
engine's TopMetal2 fill is two rows of 10 um squares at 13.5 um between
each pair of straps, centred at 28 um and 42 um modulo 50 um
(``ENGINE_STRAP_BANDS`` in the engine flow), 8 um clear of the straps. The
top's fill stage stops with an error if any engine fill shape meets the
top's TopMetal2, so the rows must follow the straps if the top's grid moves.
Over the engines the top adds no TopMetal2 fill, because the rows leave no
room for it.

Densities
---------

Both reports come from stage ``13_fill`` on layouts B7 and T8 in the
release run r18 (commit 99d8425), where ``make handoff`` built both levels
from an empty build folder and drew GDS files with the digests of r17's.
Before is the GDS as streamed (at the top, with the engines' own fill),
after is with fill. The windows are the deck's 800 um windows at 400 um
steps with its extra column and row at the right and top edges, 13 at the
engine and 65 at the top.

B7 with fill (engine, rows filled with decap cells):

==========  =========  =========  ==============  ===============
layer       before     after      lowest window   highest window
==========  =========  =========  ==============  ===============
Activ       38.15%     39.42%     38.34%          42.03%
GatPoly     27.04%     27.07%     23.38%          32.00%
Metal1      39.88%     41.20%     40.11%          43.33%
Metal2      16.66%     37.70%     26.35%          41.53%
Metal3      18.89%     39.44%     28.14%          42.16%
Metal4      19.58%     42.57%     32.95%          44.33%
Metal5       8.34%     42.72%     35.36%          44.61%
TopMetal1    9.88%     38.88%     38.01%          39.52%
TopMetal2    0.00%     29.13%     28.58%          29.68%
==========  =========  =========  ==============  ===============

T8 with fill (top, with the filled engines):

==========  =========  =========  ==============  ===============
layer       before     after      lowest window   highest window
==========  =========  =========  ==============  ===============
Activ       39.31%     39.37%     34.49%          42.03%
GatPoly     27.64%     27.65%     19.85%          36.95%
Metal1      41.21%     41.36%     38.07%          44.31%
Metal2      33.70%     37.96%     25.99%          44.72%
Metal3      35.38%     39.72%     28.06%          45.47%
Metal4      38.09%     42.47%     32.71%          46.73%
Metal5      37.45%     42.98%     35.36%          46.57%
TopMetal1   34.77%     38.47%     36.02%          39.74%
TopMetal2   45.17%     48.26%     44.14%          49.68%
==========  =========  =========  ==============  ===============

The kit's limits are 35% to 55% global and 25% to 65% in a window for
Activ, at least 15% global for GatPoly, 35% to 60% global and 25% to 75% in
a window for Metal1 to Metal5, and 25% to 70% global for the top metals.
Every limit is met at both levels. Activ fill alone could not reach 35% on
B4, whose rows held plain fill cells (33.6% in a trial at commit 87c33bb);
the decap cells that fill the rows since commit ef84607 bring the rows'
Activ up, and the fill adds the rest.

Sign-off
--------

In the release run r18 (commit 99d8425) both drc checks ran the kit's deck
with its density rules, on the filled GDS::

    tdec_engine  PASS  drc   3 of 3 items passed   ran 590 KLayout rules, density
    tdec_engine  PASS  lvs  12 of 12 items passed
    tdec         PASS  drc   3 of 3 items passed   ran 590 KLayout rules, density
    tdec         PASS  lvs  11 of 11 items passed

A release run of over 10,000 cells leaves out the kit's extra rules. Run
apart with ``--only drc`` on r17's GDS of B7 and T8, whose digests r18's
carry, the deck with the extra rules ran 862 rules at each level and found
no marker (Spare cells and the metal-only ECO, Not run or not met). The
engine's ordinary runs have always included the extra rules. The top's
configuration left them out until commit 3217c75, which turned them on
after a trial on T6 (Rebuild on a new machine, antennas and extra rules on
T6).

Time
----

In the release run r18 the stage took 429 s at the engine and 683 s at the
top on 4 threads. Most of that goes into the density sums over the whole
die, which at the top read the four engines too.

Extraction and timing
---------------------

Fill exists in the GDS alone. The fill stage reads the unfilled GDS and,
for its keep-outs, the final DEF (die, rows and clock wires), and writes
only the filled GDS and its report. The database, the DEF, the netlist and
the parasitics that timing reads (``11_final.odb``, the final DEF,
``11_final.*.spef``) are the same files before and after fill, and the
sign-off extraction, which works from the DEF, does not see the fill.
The timing figures therefore leave out the coupling capacitance of the
floating fill to signal and clock wires. The 1 um keep-out around clock
wires keeps that part small on the trees, and Timing with fill bounds it
for both levels.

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
for setup. Added capacitance can also delay a capture clock, so hold is
taken as the lower of the two figures.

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
* the tree report, with each variant's corner parasitics. The engine's own
  clock arrivals, which the report adds to its taps, are written again from
  the same parasitics by the engine's view script.

The target stops when a filled extraction has no more capacitance than the
plain one, nominal or at either corner, and fails on a missing input, a
failed step or a figure that it cannot read. ``make fill-bound-bad`` runs it
on the engine's unfilled GDS and passes only when it stops, as on B5 at
commit 547f39a, with::

    FAIL fill capacitance tdec_engine nominal: 179.003 pF with fill, no more than 179.003 pF without, so the extraction did not count the fill

Not covered:

* Activ and GatPoly fill, since the rules model the metals alone.
* Coupling across an engine's outline, between the top's fill 2 um outside
  it and the engine's wires, or between the engine's fill and the top's
  TopMetal2 over it. Neither level's extraction holds both sides.
* The coupling that floating fill adds between neighbouring wires, which
  would matter for crosstalk. Crosstalk is not timed anywhere.
* The DEF reader refuses a rectangle whose sides are both odd in database
  units, so such cut pieces (1,223 at the engine and 495 at the top on B5
  and T6) are widened by 1 nm, which keeps the bound pessimistic.

Figures
~~~~~~~

The table below comes from ``make fill-bound`` at commit 03bc59a on
layouts B7 and T8, whose final DEFs and GDS carry the digests of the release
run r18, and whose flows extract on the same corners. The "without" figures
equal those of r18's routed checks.

.. include:: generated/fill_bound.rst

The capacitance by layer comes from a run by hand with the layers one at a
time (``fill_into_def.py --layers``) on layouts B5 and T6 (commit 547f39a),
with the same extraction, and was not run again on later layouts. The single
layers add up to more than all layers together, because fill on one layer
shields the wires from fill on the next.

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
worst setup loss is at the slow corner, 147 ps in func mode (flat timing
falls from +0.558 ns to +0.411 ns) and 170 ps in shift mode. On B6 and T7
the same target found 84 ps in func mode and 222 ps in shift mode. The
engine alone loses 42 ps on its worst path, which without fill runs from a
scan output latch to ``scan_out[0]`` (Dehradun-TDEC own checks, Engine
lockup latches). At the engine the clock nets gain a larger share than the
average (15.8% against 12.1%) in spite of their wider keep-out, and at the
top about the average (12.9% against 13.0%). ``clk`` insertion over both
levels grows by 193 ps at the slow corner and skew by 49 ps, both far inside
their limits of 5.1 ns and 0.7 ns. In flat timing the input lockup latches
borrow up to 0.717 ns with fill, against 0.412 ns without, where the limit
without fill is 4.687 ns.

In flat timing fill costs 25 ps of hold at the slow corner (from +0.261 ns
to +0.236 ns in func mode) and adds 7 ps at the fast corner, and the engine
alone gains hold at both corners. The hold bound is therefore the figure
without fill, +0.046 ns at the fast corner, at the data inputs of
``u_fwd_ram1`` in the engines (``A_DIN[60]`` in ``u_engine0``).

As a cross-check we ran OpenROAD's extractor, which the sign-off uses, by
hand on the plain and filled DEFs of B5 and T6 (commit 547f39a), and not on
later layouts. Its plain totals equal those of the sign-off's own
parasitics, and fill adds 11.8% at the engine (170.62 to 190.72 pF) and
12.3% at the top (132.81 to 149.14 pF). The router's extractor, which the
target runs, gives 4.9% and 4.3% more capacitance without fill and a
slightly larger share added by fill, so its figures are the more pessimistic
of the two. No timing was run on the cross-check's parasitics.
