Engine back end
===============

The engine was taken from its placed database through the clock tree,
routing and fill to GDS, and its LEF and Liberty views for the top are now
written from the routed database. The stages follow placement in
``flow/engine/engine.mk``, one script and one database each:

==============  ====================  =============================================
stage           make target           what it does
==============  ====================  =============================================
``8_cts``       ``engine-cts``        tree, constraints again, setup and hold repair
``9_groute``    ``engine-groute``     port diodes, global route, repair, antennas
``10_route``    ``engine-route``      detailed route, router and antenna checks
``11_final``    ``engine-final``      fill, final DEF, netlist and SPEF, timing
``12_gds``      ``engine-gds``        GDS merged with the kit's cell and SRAM layouts
==============  ====================  =============================================

The table gives the stages as B4 was built. Since commit ef84607 the rows
are filled in ``10_route``, ahead of detailed routing and with decap cells
wherever they fit, so that the router sees their Metal1. No run record
covers a layout built that way.

``make engine-views`` writes the views from the final stage once it has been
built, and from placement otherwise, so CI keeps its quick placed views
(``engine-views-placed`` and ``engine-views-final`` pick one).
``make engine-equivalence-final`` checks the final netlist against the RTL,
and ``make engine-picture-final`` draws it.

Every stage from the tree on reads the slow and fast views in one session,
so that hold is repaired at both corners. Each timing view is still written
in a session of its own, from constraints without ``set_driving_cell``. Each
stage takes 3 to 15 seconds on 4 threads.

Clock tree
----------

The first tree clocked the memories early. The tree builder put the five
memory clock pins on a short branch of their own, and the timer read::

    0.58         network latency u_ext_ram.u_macro/B_CLK
            1.59 network latency u_start_metrics.g_bank[1].saved[95]$_DFF_P_/CLK

That is an advance of about 0.8 ns, which the skew budget has no room for
(Dehradun-TDEC design review, R11). The memory clock pins now leave the clock
net while the tree is built and are then joined to the nearest leaf net that
has room below the fanout limit of 8. Each joins a leaf whose buffer stands
27 to 32 um from its pin, and the memories then sit inside the spread of the
registers at both corners (B4, final stage, routed wires):

======  ================  ========================  ==========  ==========
corner  registers (ns)    memory clock pins (ns)    insertion   skew
======  ================  ========================  ==========  ==========
slow    1.279 to 1.366    1.319 to 1.336            1.456 ns    0.087 ns
fast    0.549 to 0.592    0.568 to 0.578            0.635 ns    0.043 ns
======  ================  ========================  ==========  ==========

Arrivals are midway between early and late, insertion is the latest late
arrival at any sink, and skew is taken over registers and memory clock pins
together. We hold the engine's own skew to 0.3 ns at every corner, which
leaves 0.1 ns for the four taps and 0.3 ns for the spine within the 0.7 ns of
both levels. The stage fails if the skew, the 5.1 ns insertion or the 10%
hold-buffer share is exceeded.

Leaves are built with at most 7 registers. With 8, in one run 323 of the 326
leaf buffers drove 8 registers each. One forward-metric memory's clock was
then joined to a leaf 2.3 mm away, and the extrinsic memory's second port
found no leaf with room at all.

The tree's skew bound is an option of the router's own tree builder, so it
comes from the tool layer's layout hooks. Without them the plain command
runs, and the stage's own skew check still applies. On B3's placement the
plain command gave 0.069 ns of skew, against 0.085 ns with the bound.

Port buffers
------------

The first timing sign-off of the routed engine (B1) passed setup, hold and
the clock checks, and failed one electrical item::

    fail port_buffers: 27 ports meet logic with no buffer or pad between:
         in_data[0], in_data[10], in_data[11], in_data[12], in_data[13] and 22 more

The placement stage now puts a buffer on every input (B2) and every output
(B3) before repair. B2 still left the eight ``out_data`` ports, which are
also read inside the engine.

Hold
----

With a hold margin of 0.1 ns the routed engine kept only 0.022 ns of hold at
the fast corner, on the forward-metric memories' data inputs::

    u_fwd_ram1.u_macro/A_DIN[56] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    1.04    1.06    0.02 (MET)
    u_fwd_ram0.u_macro/A_DIN[43] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    1.00    1.03    0.02 (MET)

The routed wires into these pins came out about 0.08 ns faster than the
global-route estimate. The margin is now 0.15 ns at the tree and at global
routing. The resizer names every cell it adds for hold with the prefix
``hold``, and the stage reports count those that stand:

=====================  ============  ============  =============
stage (B4)             hold buffers  area (um2)    of cell area
=====================  ============  ============  =============
``8_cts``              642           5,928         1.39%
``9_groute``           754           7,154         1.68%
``11_final``           754           7,154         1.68%
=====================  ============  ============  =============

Of the 754, 196 are delay cells and 558 are ``sg13g2_buf_1`` or ``_2``.

Routing and layout
------------------

Before global routing every input gets an ``sg13g2_antennanp`` beside its
pin (38 diodes), because the engine's abstract carries no antenna values and
the top's wires into it would otherwise go unchecked. Global routing starts
with 322 tracks of overflow on 260 gcell edges and clears it in one extra
round, with capacity on Metal2 to Metal5 cut by 0.3. The tightest gcell is
85% full. The router then closes with no marker, and its antenna pass adds
44 metal jumpers. Fill is ``sg13g2_fill_1`` to ``_8`` alone (92,585 cells),
since the kit's decap cells break rule M1.b.

The whole sign-off run of B3 passed LVS and failed DRC on one rule::

    fail rule/NW.b1: 138 of '5.1.NW.b1 : Min. PWell width between NWell regions
         (different net) is 1.8 um' at (1153.32, 1519.56) in tdec_engine, ...

The markers stand in three columns, at the side edges of the LLR and
forward-metric memories. Rows ended four sites (1.92 um) from a memory, and
the p-well left between its n-well and that of the last cell was 1.68 um
wide. The rows now keep eight sites (3.84 um) from each memory's sides (B4),
and DRC passes.

Runs
----

Slacks are the sign-off figures (extracted, 5% derates, 0.3 ns setup
uncertainty). The hold figures are the worst over both modes and all
corners, always at the fast corner here.

==================================  ==========  ==========  ==========
figure                              B1          B4          limit
==================================  ==========  ==========  ==========
setup, slow corner (ns)             +0.864      +0.906      0
hold, fast corner (ns)              +0.050      +0.082      0
clock latency, slow, mean (ns)      1.295       1.391
clock skew (ns)                     0.132       0.091
port register skew (ns)             0.082       0.053       0.5
clock slew at typical (ps)          53.6        63.2        150
ports without a buffer              27          0           0
hold buffers, share of cell area    0.94%       1.68%       10%
cells (without fill)                28,571      29,260
cell area (um2)                     422,020     426,910
router markers, antenna nets        0, 0        0, 0        0, 0
DRC markers                         not run     0           0
wire length (um)                    1,249,857   1,260,456
power, typical corner (mW)          not run     56.6
static drop, VDD (%)                not run     0.047       1.5
==================================  ==========  ==========  ==========

The worst setup path at sign-off is the extrinsic memory's read into its
capture register (+0.906 ns). The flow's own extraction puts the recursion
loop there (+0.725 ns).

.. image:: pictures/tdec_engine_routed_b4.png
   :width: 60%

Whole sign-off runs
-------------------

The whole run of B3 took 25 minutes on 4 threads. Beside the NW.b1 markers
it stopped at power and IR, because the configuration named the workload
without its seed (``test=workload`` where the bench's run is
``test=workload,seed=1``), and at the run record. The whole run of B4, with
the seed given, took 21 minutes. Every check that judges the layout passed
(placement, macros, grid, routing, antenna, parasitics, corners, slack,
clocks, electrical, power, IR, DRC and LVS), as did lock, design, bench,
coverage, mutants, gate-level simulation, equivalence, RTL, structure,
crossings, SDC, constraints, exceptions and goals. Its verdict was still a
fail, for two reasons outside the layout:

* the pending rows of the layout checks, written before the engine was
  routed, no longer cover a failure and must go;
* no whole run is recorded in the run record yet.

The final netlist is also proved equal to the RTL by
``make engine-equivalence-final`` (the 38 port diodes only load their nets).

Not checked
-----------

* The 0.3 ns engine skew bound is our split of the 0.7 ns over both levels.
  The top's tree, the tap spread and flat timing across both levels are the
  top's runs.
* The static drop is taken with every TopMetal1 pin shape as an ideal
  source. The top feeds the engine only where its TopMetal2 straps cross
  them, so the figure is a lower bound until those points are given.
* The SPEF of the final stage comes from one nominal extraction. Sign-off
  extracts its own corners.
* Density rules were not checked.

Later runs took up three of these. Flat timing on layout T5 measured
0.101 ns of skew over both levels at the slow corner. With the points where
the top's straps cross its pins as sources, the engine's drop is 0.048%. A
density trial on B4's GDS failed on minimum density, as a layout without
fill must. All three are recorded in Whole sign-off from a clean checkout.
