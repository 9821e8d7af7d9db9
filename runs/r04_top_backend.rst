Top back end
============

The top was taken from its placed database through the H-tree, routing and
fill to an assembled GDS that holds the four engine copies. It reads the
engine's LEF and Liberty views written from the routed engine, and the
engine's own clock arrivals from that engine's final clock report. The stages
follow placement in ``flow/top/top.mk``, one script and one database each:

==============  ====================  ===============================================
stage           make target           what it does
==============  ====================  ===============================================
``8_cts``       ``top-cts``           H-tree, spine and hclk trees, tap delays, repair
``9_groute``    ``top-groute``        engine diodes, global route, repair, tap delays
                                      again, antennas
``10_route``    ``top-route``         detailed route, router, antenna and layer checks
``11_final``    ``top-final``         fill, final DEF, netlist and SPEF, tree table
``12_gds``      ``top-gds``           GDS merged with the kit's layouts and the engine
==============  ====================  ===============================================

The table gives the stages as T5 was built. Since commit ef84607 the rows
are filled in ``10_route``, ahead of detailed routing and with decap cells
wherever they fit, and since 5b768a5 the collector's output and skid
registers are held at the spine's east end. No run record covers a layout
built that way.

``make top-picture-final`` draws the final DEF. Run from the root
``Makefile``, these targets first bring the engine's stages up to date, so
while the engine is still changing we build the top alone with
``make -f flow/top/top.mk top-gds``. Every stage takes 1 to 9 seconds on 4
threads, and the whole top from synthesis to GDS about 40 seconds.

Clock tree
----------

The tree script finds the clk pin, the engines' clock pins and the spine's
sinks by query, checks that the four engine pins are mirror images about the
channel and spine centre lines, and places its buffers on the H-tree's
points (Dehradun-TDEC specification, Floorplan and clocking):

==========================  ================  ==================================
buffer                      cell              place
==========================  ================  ==================================
``clock_root``              ``buf_16``        at the clk pin, south edge
``clock_trunk1`` to ``3``   ``buf_16``        every 440 um up the south channel
``clock_centre``            ``buf_16``        spine centre (1,730, 1,760)
``clock_west``, ``_east``   ``buf_8``         253 um west and east on the spine
``clock_tap_u_engine*``     ``buf_4``         6 um in front of each engine pin,
                                              220 um north and south
``clock_tap_spine``         ``buf_4``         spine centre, behind a delay chain
``clock_hclk_gates``,       ``buf_4``         centroids of the table's clock gates
``clock_hclk_free``                           and of the free hclk registers
==========================  ================  ==================================

From the tree on, the tree's inner nets route on Metal5 and TopMetal1 only
(``tree_layers``, inside the floorplan's clock layers). The trunk climbs the
channel on TopMetal1 between the channel's supply pair, the branches run on
Metal5 and the drops on TopMetal1. Nets that reach a register or an engine
pin route on the signal layers. The H-tree
cells and nets are fixed and kept from repair.

The spine's registers hang on the fifth tap, and the tree builder is given
that net, the hclk nets and the nets behind the table's clock gates only, so
the H-tree stays as placed. The two staging buffers' clock pins are taken off
for the build and hung on the nearest leaf of the spine tree afterwards, as
in the engine, so that they are balanced with the registers.

A chain of delay cells ahead of the spine tap sets the spine's mean arrival
to the engines' (tap arrival plus the engine's own mean, 1.324 ns slow and
0.570 ns fast). Each of ``dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and
``buf_1`` is tried alone to learn what it adds at both corners, and the mix
with the least worse error over the two corners goes in. The chain is sized
at the tree on placement estimates and sized again on the global routes.

Runs
----

T1 sized the spine chain on placement estimates only and gave hclk one tree
through the clock gates' outputs. Both were off once routed. Placement
estimates take every clock wire at one generic value, far above what the
trunk's TopMetal1 has, and on the global routes the engine taps came out about
0.3 ns earlier than estimated and the spine's registers about 0.47 ns earlier. At the final stage the spine sat 0.19 ns ahead of the
engines. hclk's free registers arrived 0.85 ns before those behind the
table's gates, because the builder does not balance gated branches that are
listed apart.

T2 sized the spine chain again on the global routes (``sd1_1`` twice became
``sd2_1`` twice and ``buf_1``). The spine then met the engines within
0.07 ns. The sign-off clock check of T2 passed but showed the hclk spread::

    port_skew/func/slow_1p08V_125C/hclk  0.58164 ns (at most 0.6),
        u_ahb_slave.hold_entry[69]$_DFFE_PP0P_/CLK at 1.04, mean 1.622

and its ``clock_skew_ns`` figure was 0.878 ns, although the clk tree spread
only 0.157 ns.

T3 gives hclk two taps, one for the gates and one for the free registers,
with a delay chain ahead of the free tap sized the same way (two ``sd1_1``).
The spine chain came out as ``sd2_1`` twice and ``buf_1``. The final tree
table (``build/tdec/reports/11_final_clock.txt``, extracted wires)::

    slow   tap u_engine0       1.004      tap u_engine1    0.992
    slow   tap u_engine2       1.003      tap u_engine3    0.992
    slow   tap spine           1.542
    slow   engine registers    2.271  2.322  2.370   late 2.520
    slow   spine registers     2.328  2.402  2.448   late 2.592
    slow   spine memories      2.341  2.367  2.393   late 2.534
    slow   hclk registers      1.678  1.708  1.760   late 1.866
    slow   tap spread 0.012 ns, insertion 2.592 ns, skew 0.177 ns over both levels,
           spine mean +0.080 ns from the engines'
    fast   tap u_engine0       0.427      tap u_engine1    0.422
    fast   tap u_engine2       0.426      tap u_engine3    0.422
    fast   tap spine           0.658
    fast   engine registers    0.971  0.994  1.019   late 1.088
    fast   spine registers     1.000  1.022  1.038   late 1.102
    fast   tap spread 0.005 ns, insertion 1.102 ns, skew 0.067 ns over both levels,
           spine mean +0.029 ns from the engines'

Arrivals are midway between early and late. The engines' registers are the
tap arrival plus the engine's own minimum, mean and maximum, and their late
figure the tap's late arrival plus the engine's insertion (1.456 ns slow,
0.635 ns fast). Skew is taken over the engines' registers, the spine's
registers and the staging buffers' clock pins together. The west taps arrive
12 ps after the east ones at the slow corner, because legalization left the
west branch a little longer. No hold buffer drives an engine pin, so
hold across the spine-to-engine boundary is met inside the engine's budget.

================================  ==========  ==========  ==========  ==========
figure (final stage)              T1          T2          T3          limit
================================  ==========  ==========  ==========  ==========
engine tap spread, slow (ns)      0.014       0.013       0.012       0.1
engine tap spread, fast (ns)      0.006       0.005       0.005       0.1
spine mean from engines, slow     -0.190      +0.070      +0.080
spine mean from engines, fast     -0.091      +0.027      +0.029
skew over both levels, slow       0.279       0.157       0.177       0.7
skew over both levels, fast       0.127       0.063       0.067       0.7
insertion, slow (ns)              2.521       2.569       2.592       5.1
hclk register spread, slow (ns)   0.852       0.862       0.082
setup WNS, slow (ns)              +0.645      +0.837      +0.872      0
hold WNS, fast (ns)               +0.119      +0.108      +0.123      0
hold buffers                      563         563         482
hold buffers, share of cells      2.78%       2.78%       1.92%       10%
================================  ==========  ==========  ==========  ==========

Slack in the table is the flow's own (one nominal extraction). Sign-off's
slack, clocks and electrical checks on the T3 DEF passed every item, with
setup +0.853 ns at the slow corner, hold +0.137 ns at the fast corner, port
register skew 0.059 ns on clk and 0.055 ns on hclk, 0.104 ns of clock skew
over the top's own registers and 54.4 ps of clock slew at the typical corner.
Its routing check passed on T3 as well. The project's layout figure script
counts 522 hold cells at the top (2.19% of cell area). It counts every delay
cell as well, the four in the tree's chains among them, where the stage
report counts the 482 cells that hold repair named. The project's top
floorplan, scan shift and reset checks also pass on the routed DEF and
netlist.

Stages of T3
------------

=================  ==========  ==========  ==========  ==========  ==========
stage              setup slow  hold fast   hold bufs   skew slow   spine mean
=================  ==========  ==========  ==========  ==========  ==========
``8_cts``          +0.543      +0.150      1.82%       0.088       -0.001
``9_groute``       +0.813      +0.150      1.92%       0.134       +0.039
``11_final``       +0.872      +0.123      1.92%       0.177       +0.080
=================  ==========  ==========  ==========  ==========  ==========

The engine taps spread 0.036 ns on the global routes and 0.012 ns once
extracted. The spine moves 0.04 ns later from global routes to extraction,
which is what is left of the match at the end.

Routing
-------

Before global routing a diode goes beside each of the 148 engine input pins
(the clock pins aside, whose tap buffer stands 6 um away) and beside each of
the 84 gates that the engines drive. Global routing starts with 1,102 tracks
of overflow on 651 gcell edges and clears it in three extra rounds, with the
capacity of Metal1 to Metal5 cut by 0.3. Congestion is not allowed to stand,
so overflow left at the end fails the stage. No net is over the antenna ratio
on the global routes. The router closes with no marker.

In T1 the router put two signal nets a few microns onto TopMetal1, which
breaks the rule that TopMetal1 carries only the clock. The stage now finds
such nets, removes their wires, blocks TopMetal1 over their extent and routes
them again (two rounds in T3), and fails if any is left::

    route: round 1, 1 signal nets on TopMetal1: _00187_
    route: round 2, 1 signal nets on TopMetal1: _00187_
    route: 0 markers left by the router
    route: 0 antenna violations
    route: 0 signal nets on TopMetal1

Fill is ``sg13g2_fill_1`` to ``_8`` alone. The GDS merges the kit's cell and
SRAM layouts and ``build/tdec_engine/tdec_engine.gds`` into the 70 cells that
the top places.

The kit's antenna deck, in the stricter copy from the sign-off command's
closing notes (every net without a diode of more than 0.16 um2 is held to the
ratio of 200), ran on the merged GDS of T3 in 12 minutes and reported no
violation. That copy is
not part of the flow, and we did not show on a broken layout that it finds
an antenna across an engine's edge.

.. image:: pictures/tdec_routed_t3.png
   :width: 60%

Not checked
-----------

* Flat timing across both levels was not run. Engine register arrivals and
  insertion are the tap arrival plus the engine's own report, taken with the
  engine's pin slew, not the tap buffer's. The flow does not check that the
  engine's views and its clock report come from the same routed engine.
* No whole sign-off run, DRC, LVS or IR drop of the top was run, and the
  final netlist was not checked for equivalence with the RTL.
* The engine diodes were placed without checking that the abstract's antenna
  values make them needed, and sign-off's own antenna check was not run.
* The top's SPEF comes from one nominal extraction. The tap delays are sized
  on global-route estimates, so the final spine offset (+0.080 ns slow) is
  what extraction left, not a target.
* Cells and fill in the spine's first column sit at x = 0, and their n-well
  reaches 0.24 um west of the die in the GDS. The spine's rows start at the
  die's edge, which DRC at the top should look at.

Later runs took up most of these. The whole sign-off of the top, with DRC on
the kit's main rules, LVS, IR drop and the checks of the final netlist
against the RTL, passed on T4 (Top sign-off) and on T5 (Whole sign-off from a
clean checkout). Flat timing across both
levels ran on T5, and since 7649606 the engine's arrivals from its clk pin
are written in the session that writes each corner's timing view (Whole
sign-off from a clean checkout, What changed since T4). The n-well
beyond the die's edge breaks no rule inside the block, and its distance to
the chip's own cells is left to the chip.
