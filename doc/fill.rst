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
  ``USE CLOCK`` in the final DEF (679 nets at the engine, 448 at the top).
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

Both reports come from stage ``13_fill`` on layouts B5 and T6, the layouts
of commit 1cd09bc in the whole sign-off from a clean checkout with fill and
density (runs, Fill and density at both levels), written again with the
merged report at commit b41ec13, which drew byte-identical GDS files.
Before is the GDS as streamed (at the top, with the engines' own fill),
after is with fill. The windows are the deck's 800 um windows at 400 um
steps with its extra column and row at the right and top edges, 13 at the
engine and 65 at the top.

B5 with fill (engine, rows filled with decap cells):

==========  =========  =========  ==============  ===============
layer       before     after      lowest window   highest window
==========  =========  =========  ==============  ===============
Activ       38.14%     39.41%     38.32%          41.99%
GatPoly     27.23%     27.26%     23.75%          32.41%
Metal1      39.93%     41.24%     40.19%          43.44%
Metal2      16.61%     37.78%     26.63%          41.17%
Metal3      18.67%     39.52%     28.27%          42.24%
Metal4      19.57%     42.40%     32.25%          44.32%
Metal5       8.48%     42.38%     34.10%          44.88%
TopMetal1    9.88%     38.88%     38.01%          39.52%
TopMetal2    0.00%     29.13%     28.58%          29.68%
==========  =========  =========  ==============  ===============

T6 with fill (top, with the filled engines):

==========  =========  =========  ==============  ===============
layer       before     after      lowest window   highest window
==========  =========  =========  ==============  ===============
Activ       39.30%     39.36%     34.50%          41.99%
GatPoly     27.82%     27.83%     19.85%          37.13%
Metal1      41.26%     41.40%     38.09%          44.36%
Metal2      33.77%     38.02%     26.36%          44.88%
Metal3      35.45%     39.80%     28.16%          45.60%
Metal4      37.91%     42.35%     31.95%          46.80%
Metal5      37.15%     42.67%     34.11%          46.67%
TopMetal1   34.77%     38.44%     35.79%          39.74%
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

In the whole sign-off at commit 1cd09bc both drc checks ran the kit's deck
with its density rules, on the filled GDS::

    tdec_engine  PASS  drc   3 of 3 items passed   ran 862 KLayout rules, density
    tdec_engine  PASS  lvs  12 of 12 items passed
    tdec         PASS  drc   3 of 3 items passed   ran 590 KLayout rules, density
    tdec         PASS  lvs  11 of 11 items passed

The engine's 862 rules include the kit's extra rules, which its ordinary run
has always included. The top's configuration left them out until commit
3217c75, which turned them on after a trial on T6 (Rebuild on a new machine,
antennas and extra rules on T6).

Time
----

The stage took 469 s at the engine and 573 s at the top on 4 threads, beside other runs, most
of it in the density sums over the whole die, which at the top read the
four engines too.

Extraction and timing
---------------------

Fill exists in the GDS alone. The fill stage reads the unfilled GDS and,
for its keep-outs, the final DEF (die, rows and clock wires), and writes
only the filled GDS and its report. The database, the DEF, the netlist and
the parasitics that timing reads (``11_final.odb``, the final DEF,
``11_final.spef``) are the same files before and after fill, and the
sign-off extraction, which works from the DEF, does not see the fill.
The timing figures therefore leave out the coupling capacitance of the
floating fill to signal and clock wires. The 1 um keep-out around clock
wires keeps that part small on the trees, and nothing bounds it on signal
wires beyond the rule's 0.42 um.
