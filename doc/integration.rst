Dehradun-TDEC integration notes
===============================

The subsystem ``tdec`` goes into the demodulator ASIC as one hardened block.
The burst demodulator feeds it on the west edge and the packet framer takes
its output on the east edge, the AHB-Lite fabric and the clocks and resets
come in on the south edge, and the test controller reaches the scan ports on
the north edge. The block holds four copies of the hardened engine
``tdec_engine``, the spine logic with its two staging buffers, and a supply
grid that ends in TopMetal2 straps. These notes give what the chip needs to
know beyond the views that ``make handoff`` writes (Hand-off views) and the
final DEF. The ports' function is in the Dehradun-TDEC interface and the
behaviour in the Dehradun-TDEC specification.

The figures come from the release run r18 unless a table names another
run, and every table names its run.

=====  =======  ===============  ======  ====================================
run    commit   level            layout  what ran
=====  =======  ===============  ======  ====================================
r08    1cd09bc  ``tdec_engine``  B5      whole sign-off with fill and density,
                                         SIGNOFF PASS
r08    1cd09bc  ``tdec``         T6      whole sign-off with fill and density,
                                         SIGNOFF OPEN (locked outline aspect
                                         goal), flat timing, tree report and
                                         Liberty check, own checks on the
                                         routed layouts
r11    4039a99  both             B5, T6  whole sign-off of both levels with
                                         density and the extra DRC rules,
                                         the same layouts and figures, the
                                         new scan budgets and the antenna
                                         check on the filled top GDS
r12    403117d  both             B5, T6  the flow's timing of the final
                                         layouts against the sign-off's
r13    29fb73f  both             B6, T7  rebuilt on the sign-off's RC, with
                                         the engine's scan shares and
                                         scan_en timed; timing, power and
                                         routing of the sign-off, routed
                                         checks, port budgets, fill bound
r14    710454a  both             B6, T7  release run: engine SIGNOFF PASS,
                                         top SIGNOFF FAIL on the record
                                         check alone, own and routed checks,
                                         hand-off with a release manifest
r15    6f3e8f4  both             B6, T7  release run of release 1.0.1:
                                         SIGNOFF PASS at both levels under
                                         --release, own, routed and GDS
                                         checks, hand-off with a release
                                         manifest
r17    09ef5a1  both             B7, T8  whole sign-off with ``--record``,
                                         the first layouts with spares; the
                                         extra DRC rules run apart on its GDS
r18    99d8425  both             B7, T8  release run of release 1.1:
                                         SIGNOFF PASS at both levels under
                                         --release, own, routed and GDS
                                         checks, hand-off with a release
                                         manifest; GDS equal to r17's
=====  =======  ===============  ======  ====================================

Outline
-------

===============  ========================  ==========  =================  =====
block            width x height (um)       area (mm2)  read from          run
===============  ========================  ==========  =================  =====
``tdec``         3,460.32 x 3,522.96       12.19       final DEF of T8    r18
``tdec_engine``  1,700.00 x 1,540.00       2.618       abstract of B7     r18
===============  ========================  ==========  =================  =====

The origin is the lower left corner and the core is the whole die. The
engines are fixed at (0, 0) R0, (1,760, 0) MY, (0, 1,980) MX and
(1,760, 1,980) R180. The outline's aspect ratio (width over height) is 0.98222.

Pins
----

Every signal pin of ``tdec`` lies on the die edge, 0.30 um wide and 1.00 um
deep. Neighbouring pins are one track apart on alternate layers, so each
layer holds a pin on every second track: 0.96 um apart on the south and
north edges and 0.84 um apart on the west and east edges. The final DEF and
the LEF abstract give the place of every pin.

.. list-table:: Pins of ``tdec`` (final DEF of T8, r18)
   :header-rows: 1
   :widths: 40 8 18 26 8

   * - ports
     - edge
     - layers
     - span along the edge (um)
     - pins
   * - ``cin_valid``, ``cin_sop``, ``cin_data[29:0]``, ``cin_ready``
     - west
     - Metal3, Metal5
     - y 1,583.40 to 1,596.84
     - 33
   * - ``dout_ready``, ``dout_valid``, ``dout_last``, ``dout_data[31:0]``
     - east
     - Metal3, Metal5
     - y 1,752.66 to 1,766.94
     - 35
   * - ``ahb_*``, ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     - south
     - Metal2, Metal4
     - x 1,706.88 to 1,752.96
     - 97
   * - ``scan_in[10:0]``, ``scan_out[10:0]``, ``test_mode``, ``scan_en``
     - north
     - Metal2 (``scan_in``, ``test_mode``), Metal4 (``scan_out``,
       ``scan_en``)
     - x 1,724.16 to 1,735.20
     - 24

=============  =====  =======  ========
pin            edge   layer    x (um)
=============  =====  =======  ========
``clk``        south  Metal2   1,729.92
``rst_n``      south  Metal4   1,730.40
``hclk``       south  Metal2   1,730.88
``hresetn``    south  Metal4   1,731.36
=============  =====  =======  ========

The south and north groups stand in the mouths of the 60 um channels
between the engines (x 1,700 to 1,760), so the chip reaches them from
outside the edge on Metal2 and Metal4 and needs free tracks in front of each
group.

The engine's abstract matters only to a flow that places the engine again.
Its pins, in the engine's own R0 frame, are these:

==============  =====  =========  =====================================================
pins            edge   layer      place (um)
==============  =====  =========  =====================================================
50 signal pins  north  Metal4     x 1,318.56 to 1,553.76, 4.8 apart, 0.30 x 1.00
VDD, 28 straps         TopMetal1  x = 46.08 + 60 k (k = 0 to 27), 3.0 wide, full height
VSS, 28 straps         TopMetal1  x = 40.08 + 60 k (k = 0 to 27), 3.0 wide, full height
==============  =====  =========  =====================================================

Keep-outs and layers
--------------------

No layer is left free above the block, so chip wires must route around it.

==================  ==============================================================
layer               use inside ``tdec``
==================  ==============================================================
Metal1 to Metal5    cells, signal routing, the branches of the ``clk`` H-tree,
                    the memories' Metal5 straps, and the engines, whose
                    abstract blocks every layer up to TopMetal1 over the whole
                    outline
TopMetal1           the trunk and drops of the H-tree, the supply straps of
                    the spine and the channels, the engines' supply pins
TopMetal2           the supply straps across the whole die, which are the
                    block's supply pins
==================  ==============================================================

The spine's rows run to the west and east edges of the die. In T3's GDS the
n-well of the cells in the first column reached 0.24 um west of the die
(Top back end, Not checked). In T8's GDS of r18 the NWell layer reaches
0.24 um beyond the die at both the west and the east edge (x from -0.24 to
3,460.56 um). DRC of the block passes (r18),
but the chip must keep its own wells and cells far enough from both edges to
meet the kit's well spacing rules.

Supply
------

.. list-table:: TopMetal2 straps (final DEF of T8, r18)
   :header-rows: 1

   * - net
     - straps
     - centre lines (um)
     - width (um)
     - pitch (um)
     - ends (um)
   * - VSS
     - 36
     - y = 10 + 100 k, k = 0 to 35
     - 10.0
     - 100
     - x = 0 and 3,460.32
   * - VDD
     - 35
     - y = 60 + 100 k, k = 0 to 34
     - 10.0
     - 100
     - x = 0 and 3,460.32

VDD and VSS straps alternate 50 um apart, with 40 um between them. Every
strap runs the whole width of the die and is fed at both ends, on the west
and east edges. The DEF's supply pins cover every strap over its whole
length and again over 2 um at each end. The two nets alternate on one
layer, so the chip must carry each strap out on TopMetal2 and join the
straps of each net outside the block, on a layer that they cross.

Each engine is fed by vias where the TopMetal2 straps cross its TopMetal1
pins, 420 points for VDD and 448 for VSS. The strap centres lie at 10 um
modulo 50 um, a set that the spine's centre line mirrors onto itself, so
the mirrored north engines are fed at the same points as the south ones,
and each engine's TopMetal2 fill rows lie between the straps in all four
placements (Fill, TopMetal2 at the engine).

======================================  ========================  ================
figure                                  value                     run
======================================  ========================  ================
power, typical corner (1.20 V)          238.4 mW                  r18
power of one engine in its own run      57.00 mW                  r18
current in each rail, VDD and VSS       198.6 mA                  from r18's power
current per strap, split evenly         5.7 mA (VDD), 5.5 (VSS)   from r18's power
current per strap end, split evenly     2.8 mA (VDD), 2.8 (VSS)   from r18's power
======================================  ========================  ================

The power and its split are given under Power below.

The kit allows 16 mA per um of TopMetal2 width as average DC current, 160 mA
for a strap, far above these.

========================  ===================================  ===========  =====  =====  ===
level                     sources                              static drop  limit  share  run
========================  ===================================  ===========  =====  =====  ===
engine (B7)               420 VDD and 448 VSS crossing points  0.067%       1.5%   4.5%   r18
top (T8)                  both ends of each TopMetal2 strap    0.155%       1.5%   10.3%  r18
both, worst points added                                       0.222%       3%     7.4%   r18
========================  ===================================  ===========  =====  =====  ===

The engine's 0.067% is 0.806 mV and the top's 0.155% is 1.86 mV (VDD; on
VSS 0.038% and 0.146%). The engine's drop rose from 0.046% on B6 to 0.067%
on B7, and the top's fell from 0.168% on T7 to 0.155% on T8. The top's run
feeds the grid at the 140 strap ends and draws the engines' current through
the straps, so it holds the drop along the straps
that an earlier estimate by hand put at 3.5 mV. The figure for both levels
adds the worst points of two runs, which need not coincide, and no run
models both grids at once.

Power
-----

The sign-off command computes the power of each level at the typical
corner (1.20 V, 25 C) in the func mode, from the final netlist, the
extracted parasitics and the activity of every pin in the level's
``workload`` testbench run with seed 1. At the top each engine counts with
the power of its own run, as the sign-off command does for a hardened
block. The figures below come from the release run r18 at commit 99d8425
(Power split, which ``make power-split`` writes from the sign-off output
folders).

.. list-table:: Workload of the power check (r18)
   :header-rows: 1

   * - level
     - bench run
     - clocks
     - simulated
     - energy
   * - ``tdec_engine``
     - two bursts of 1,024 couples at rate 1/3
     - ``clk`` 9.616 ns, 70,257 cycles
     - 675.6 us
     - 38.51 uJ
   * - ``tdec``
     - twelve bursts through the four engines
     - ``clk`` 9.615 ns, 112,960 cycles; ``hclk`` 20 ns, 54,305 cycles
     - 1,086.1 us
     - 258.89 uJ

.. list-table:: Power by group, typical corner (r18, mW)
   :header-rows: 1

   * - level
     - clock
     - sequential
     - combinational
     - macro
     - pad
     - total
   * - ``tdec_engine``
     - 3.19
     - 14.39
     - 12.66
     - 26.76
     - 0
     - 57.00
   * - ``tdec``
     - 3.00
     - 6.59
     - 0.30
     - 228.47
     - 0
     - 238.36

The engine's macro group is its four memories: 7.89 mW for each
forward-metric memory, 6.27 mW for the extrinsic memory and 4.71 mW for the
LLR memory. The top's macro group is the four engines at 57.00 mW each,
228.02 mW in all, and the two staging memories at 0.23 mW each. The top's
own cells, its clock tree included, take 10.35 mW, so the engines draw
95.7% of the subsystem's power.

By kind, the engine's 57.00 mW are 45.40 mW internal, 11.53 mW switching
and 0.08 mW leakage. The top's own instances give 8.47 mW internal,
1.81 mW switching and 0.07 mW leakage, and the engines' 228.02 mW come on
top of these.

Since each engine counts with its own run, the engines stand at the
activity of the engine bench. The engine's power check, run again with the
top's bench once for each instance on the same layout (``make
engine-power-in-top``, at commit 03bc59a on layout B7 as r18 built it),
gives the
engines at the activity that they have in the top's workload:

=============  =====  ==========  =============  ======  ======  ====================
instance       clock  sequential  combinational  macro   total   against own bench
=============  =====  ==========  =============  ======  ======  ====================
``u_engine0``  3.191  13.395      11.325         23.357  51.268  -10.1%
``u_engine1``  3.191  13.509      11.483         23.439  51.622  -9.4%
``u_engine2``  3.191  13.424      11.367         23.417  51.399  -9.8%
``u_engine3``  3.191  13.323      11.168         23.374  51.056  -10.4%
=============  =====  ==========  =============  ======  ======  ====================

Together 205.35 mW against the 228.02 mW that the top's check counts, so
the subsystem takes 215.7 mW in the top's workload; the signed-off
238.36 mW is the larger and stays the figure to plan the supply with. The
clock group does not move, since the tree toggles every cycle in both
benches. The activity comes from runs without cell delays, so glitch power
is left out.

Clocks
------

.. list-table:: ``clk`` over both levels (r18, layouts B7 and T8)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
     - measured by
   * - insertion
     - 2.619 ns
     - 1.118 ns
     - 5.1 ns
     - flat timing
   * - skew
     - 0.265 ns
     - 0.115 ns
     - 0.7 ns
     - flat timing
   * - mean arrival, spine registers
     - 2.306 ns
     - 0.968 ns
     -
     - flat timing
   * - mean arrival, each engine's registers
     - 2.393 to 2.401 ns
     - 1.006 to 1.009 ns
     -
     - flat timing
   * - mean arrival, all registers of both levels
     - 2.386 ns
     - 1.002 ns
     -
     - port budgets (same layouts, commit 03bc59a)
   * - spread of the four engine taps
     - 0.008 ns
     - 0.003 ns
     - 0.1 ns
     - tree report

.. list-table:: ``hclk`` (tree report of T8, r18)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - mean arrival, 801 registers
     - 1.768 ns
     - 0.726 ns
   * - earliest to latest register
     - 1.730 to 1.836 ns
     - 0.716 to 0.748 ns
   * - latest late arrival
     - 1.947 ns
     - 0.797 ns

Flat timing does not judge ``hclk``, so its figures come from the tree report
alone.

Skew over both levels grew from 0.175 ns (slow) and 0.076 ns (fast) on T7
to 0.265 ns and 0.115 ns on T8, still well inside its 0.7 ns. At the slow
corner the spine's registers now arrive 0.087 to 0.095 ns before the
engines' on average (2.306 ns against 2.393 to 2.401 ns), where on T7 they
were 0.035 to 0.045 ns early (2.311 ns against 2.346 to 2.356 ns). The
offset comes in between global route, where the tree report read the spine
4 ps late, and the final extraction (Release run of 99d8425). Flat timing
and the port budgets already hold it.

The constraints count every port budget from the block's mean clock arrival.
The demodulator's and framer's registers on ``cin_*`` and ``dout_*`` are
therefore taken to be clocked at the same instant as the block's registers,
about 2.39 ns after the edge at the ``clk`` pin at the slow corner and
1.00 ns at the fast corner. The chip's tree must reach the ``clk`` pin of
``tdec`` that much earlier than it reaches those registers, at both
corners. Any
offset that remains comes straight out of the 3.8 ns budget of ``cin_*`` and
the 4.8 ns of ``dout_*``. The AHB fabric is balanced in the same way against
the mean arrival of ``hclk``, with 9.0 ns of its 20 ns period as budget.

The specification lets the insertion inside the block grow to 5.1 ns. The
chip can balance any insertion up to that figure by delaying the block's
``clk`` pin, as long as the demodulator and the framer have at least as much
insertion of their own. Otherwise it must delay those two instead. T8 uses
2.619 ns at the slow corner, 51% of the target, so any insertion of about
2.4 ns or more at the demodulator and framer can be matched at the block's
pin. The arrival inside the block is 2.4 times longer at the slow corner than
at the fast one, and the chip's delay must follow it across corners.

Resets
------

.. list-table:: Resets (Dehradun-TDEC specification, Resets, and the constraints)
   :header-rows: 1
   :widths: 10 14 22 32 22

   * - port
     - asserted
     - released
     - clears
     - timed as
   * - ``rst_n``
     - low, asynchronously, at any time
     - at any time, through a two-flop synchronizer in the top and one in
       each engine
     - the control state of every ``clk`` unit: staging, dispatcher, order
       queue, collector, counters and engines
     - at most 9.615 ns from the pin to its synchronizers, no hold check
   * - ``hresetn``
     - low, asynchronously
     - synchronously to ``hclk``, by the fabric
     - the AHB slave, the holding registers of the table and the waveform
       table
     - an AHB input, 9.0 ns after the mean arrival of ``hclk``, with
       recovery and removal timed

Each reset must stay asserted for at least 200 ns with both clocks running,
so that both crossings settle before either domain leaves reset. ``rst_n``
leaves holding registers, data pipeline registers, saved metric banks and
memories as they are, and bursts in flight are lost without a status word.
While it is asserted ``cin_ready`` and ``dout_valid`` stay low. ``hresetn``
does not touch bursts already staged or decoding, and a burst whose table
fetch it meets is dropped with error 3. Both together reset the whole
subsystem.

Test
----

``test_mode`` and ``scan_en`` must be low in operation, and the functional
constraints hold both at 0. In test mode ``test_mode`` is high, which holds
every internal reset inactive, and ``scan_en`` selects shift (high, which
also enables every clock gate) or capture (low). The tester must drive
``clk`` and ``hclk`` in phase from one 25 MHz (40 ns) clock for shift and
capture, since the shift constraints time the paths between the two domains
as ordinary paths. They give every port 10 ns (25% of the period) from the
mean clock arrival, ``scan_en`` among them, which is timed against ``clk``
into every scan enable and clock gate enable of both domains.

.. list-table:: Scan chains (routed netlists of T8 and B7, traced by the scan check, r18)
   :header-rows: 1

   * - chain
     - through
     - clock
     - scan flops
     - lockup latches
   * - 0
     - ``u_engine0``, its chain 0
     - ``clk``
     - 1,296
     - 2
   * - 1
     - ``u_engine0``, its chain 1
     - ``clk``
     - 1,295
     - 2
   * - 2
     - ``u_engine1``, its chain 0
     - ``clk``
     - 1,296
     - 2
   * - 3
     - ``u_engine1``, its chain 1
     - ``clk``
     - 1,295
     - 2
   * - 4
     - ``u_engine2``, its chain 0
     - ``clk``
     - 1,296
     - 2
   * - 5
     - ``u_engine2``, its chain 1
     - ``clk``
     - 1,295
     - 2
   * - 6
     - ``u_engine3``, its chain 0
     - ``clk``
     - 1,296
     - 2
   * - 7
     - ``u_engine3``, its chain 1
     - ``clk``
     - 1,295
     - 2
   * - 8
     - spine
     - ``clk``
     - 739
     - 0
   * - 9
     - spine
     - ``clk``
     - 739
     - 0
   * - 10
     - spine
     - ``hclk``
     - 801
     - 0
   * - all
     -
     -
     - 12,643
     - 16

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks,
and each has an even number of inverters, so data leaves as it entered. The
longest chain takes 1,296 shift cycles, 51.84 us at 25 MHz.

Each engine chain starts and ends on a lockup latch (``sg13g2_dllrq_1``),
transparent while ``clk`` is low and placed at the engine's scan port. The
latches add no shift cycle. ``scan_out[0]`` to ``scan_out[7]`` change after
the falling edge of ``clk``, half a period after chains 8 to 10, so the
tester must strobe them late in the cycle. The project's scan check drives
data 5 ns after the rising edge and samples 5 ns before the next one.

In ``func`` mode the latches at the engines' scan inputs borrow through
their open phase. The figures below come from the routed checks of the
release run r18 (commit 99d8425): flat timing for the top, and the engine
alone against its own budgets (55% to the top on scan inputs, 37% on scan
outputs).

==========================================  ==========  ==========
lockup latches, ``func`` mode               slow        fast
==========================================  ==========  ==========
flat, largest borrow of the open phase      0.412 of    0.000 of
                                            4.687 ns    4.754 ns
flat, worst setup of the launched paths     +0.736 ns   +1.500 ns
engine alone, largest borrow                1.869 of    1.232 of
                                            4.650 ns    4.754 ns
engine alone, worst launched setup          +0.420 ns   +0.710 ns
==========================================  ==========  ==========

===========================================  ==========  ==========
shift and capture, 40 ns (r18)               slow        fast
===========================================  ==========  ==========
flat timing, setup                           +7.243 ns   +8.677 ns
flat timing, hold                            +0.261 ns   +0.046 ns
``scan_en`` in flat timing, setup            +25.261 ns  +27.806 ns
``scan_en`` in flat timing, hold             +0.748 ns   +0.266 ns
``scan_en`` into the engine alone, setup     +22.273 ns  +23.654 ns
``scan_en`` into the engine alone, hold      +0.584 ns   +0.214 ns
===========================================  ==========  ==========

Capture in phase puts hold checks on the paths from ``hclk`` registers into
the ``clk`` synchronizers and holding registers. Before the top's layout was
repaired for them they missed hold by up to 0.125 ns at the fast corner (73
endpoints in the sign-off's timing of the earlier layout), so the top's
global-route stage first repairs hold under the shift constraints.

Constraints
-----------

.. list-table:: Modes of ``tdec``
   :header-rows: 1
   :widths: 8 20 18 14 40

   * - mode
     - file
     - clocks
     - ``test_mode``, ``scan_en``
     - port budgets, from the mean clock arrival
   * - func
     - ``flow/constraints/tdec.func.sdc``
     - ``clk`` 9.615 ns, ``hclk`` 20.0 ns
     - 0, 0
     - ``cin_*`` 3.8 ns, ``dout_*`` 4.8 ns, ``ahb_*`` and ``hresetn``
       9.0 ns, scan ports 25% of their clock's period
   * - shift
     - ``flow/constraints/tdec.shift.sdc``
     - ``clk`` and ``hclk`` 40 ns, in phase
     - 1, timed
     - every port 10 ns

Both modes take 0.3 ns of setup and 0.05 ns of hold uncertainty, derates of
0.95 (early) and 1.05 (late) on cells and nets, a fanout limit of 8, inputs
driven by ``sg13g2_buf_2`` and outputs loaded with 20 fF. A chip wire that
drives a pin more weakly or loads it more heavily must be buffered at the
edge. ``scan_in[0]`` to ``scan_in[9]``, their outputs and ``scan_en`` are
timed against ``clk``, and ``scan_in[10]`` and ``scan_out[10]`` against
``hclk``. Shift mode times capture (``test_mode`` high, ``scan_en`` low) and
the transitions of ``scan_en`` at 40 ns.

.. list-table:: Timing exceptions of ``tdec``
   :header-rows: 1
   :widths: 40 12 48

   * - exception
     - modes
     - reason
   * - ``set_case_analysis`` on ``test_mode``
     - both
     - 0 in operation, 1 in test mode.
   * - ``set_case_analysis`` 0 on ``scan_en``
     - func
     - Low in operation. The layout flow lets ``scan_en`` go free in
       ``func`` so that hold repair also pads the shift paths.
   * - ``set_max_delay`` 9.615 ns ``-ignore_clock_latency`` from ``rst_n``
     - both
     - ``rst_n`` is asynchronous and reaches only synchronizers. The bound
       keeps its wire within one ``clk`` period, in shift as well.
   * - ``set_false_path -hold`` from ``rst_n``
     - both
     - An input with no clock has no hold check, and the synchronizers take
       care of metastability.
   * - ``set_max_delay`` 9.615 ns ``-ignore_clock_latency`` from ``clk`` to
       ``hclk`` and from ``hclk`` to ``clk``
     - func
     - The clocks are asynchronous. Every path between them ends in a
       two-flop synchronizer or starts at a holding register that stays
       stable while the toggles settle. The paths of ``scan_en`` into
       ``hclk`` flops are among them.
   * - ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - func
     - The handshake keeps the data stable, and hold between asynchronous
       clocks has no meaning.

The sign-off counts 11 exceptions for the top over both modes (r18). The
engine's constraints (``flow/constraints/tdec_engine.func.sdc`` and
``.shift.sdc``) hold the four for ``rst_n`` and ``test_mode`` in each mode
and the case analysis on ``scan_en`` in ``func``, 7 in all, and give its
link ports 55% of the period. Its scan inputs give the top 55% and its scan
outputs 37% in func mode, and its scan ports 37.5% of the 40 ns shift period
both ways (Dehradun-TDEC specification, Port budgets). The layout flow
builds the engine against the same shares.

Fill and density
----------------

Each level fills its own GDS (Fill), so the chip must not add fill over the
block. The rows hold decap cells, and the fill stage draws Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2 fill as plain shapes on the kit's
filler datatype in each level's top cell. The block meets the kit's density
rules on its own: the sign-off command's drc ran them at both levels and
passed (r18).

=========  ===========  ===================  =====
layer      top, global  top, 800 um windows  run
=========  ===========  ===================  =====
Activ      39.37%       34.49 to 42.03%      r18
GatPoly    27.65%       19.85 to 36.95%      r18
Metal1     41.36%       38.07 to 44.31%      r18
Metal2     37.96%       25.99 to 44.72%      r18
Metal3     39.72%       28.06 to 45.47%      r18
Metal4     42.47%       32.71 to 46.73%      r18
Metal5     42.98%       35.36 to 46.57%      r18
TopMetal1  38.47%       36.02 to 39.74%      r18
TopMetal2  48.26%       44.14 to 49.68%      r18
=========  ===========  ===================  =====

The extraction does not see fill, so the delivered parasitics and every
timing figure leave out the coupling of the floating fill to the wires. With
the fill extracted as grounded metal, the bound on that coupling, flat
timing at the slow corner keeps +0.411 ns of setup in ``func`` mode, 147 ps
less than without fill, where B6 and T7 lost 84 ps. Hold at the fast corner
keeps at least +0.046 ns, and insertion over both levels grows from
2.619 ns to 2.812 ns (Fill, Timing with fill; ``make fill-bound`` at commit
03bc59a on B7 and T8).
TopMetal2 over each engine holds floating fill rows between the straps, so
no TopMetal2 is free above the block.

Spare cells and ECOs
--------------------

Both levels carry spare cells for mends in the metal masks alone
(Dehradun-TDEC specification, Spare cells). Every engine copy holds the same
33 islands of 21 cells on a 240 um grid over its rows, and the top holds 32
islands of 16 cells: 18 along the spine and 14 in the channel column between
the engines. Spare instances are named ``spareNN_FUNCTION_K`` (for example
``spare26_inv_0``), their input ties ``spareNN_tie_K`` on nets
``spareNN_tie_K_low``. Every spare is fixed in place, its inputs tied low in
its island and its output unconnected. The combinational spares, the tie
cells and the tie nets are ``dont_touch``, the spare flops are not. A chip
flow must keep them: no removal of unloaded cells, no resizing, and no
re-tying of their inputs.

An ECO on them is made the way ``eco/`` makes the derivative below. The
changed gate's pin is moved to a spare's output and the spare's input is
joined to the source net, on the database. The changed nets alone are routed
again, with every other net held as fixed wiring, and their wiring is spliced
into the released DEF. The GDS and fill stages then run as for the release.
Only metal and via layers change, which the sign-off's ``[frozen]`` check and
the own check of the layers below Metal1 confirm. Since the four engines
share one layout, an engine ECO reaches all four copies, and the top's
database stays as released.

The ECO derivative exchanges A and B in the couples of odd natural index in
place of even ones: one spare inverter of the engine takes the address bit
into the exchange flag's gate (Odd-index exchange ECO). It is ready for the case that
the convention, once checked against the DVB-RCS2 lower-layers standard,
proves to be the odd one. Its state and figures are in the release list.

Open items
----------

These points lie outside the sign-off or are open:

* The extraction does not see fill, so every timing figure leaves out its
  coupling (Fill and density). A release run leaves out the kit's extra DRC
  rules, as the sign-off command does above 10,000 cells; the ordinary runs
  of both levels include them. Run apart on r17's GDS of B7 and T8, which
  carries the digests of r18's, they found no marker in 862 rules at either
  level (Spare cells and the metal-only ECO, Not run or not met).
* Of the top's timing views, only the slow and the fast one are compared
  with flat timing (Dehradun-TDEC own checks, Liberty against flat timing).
* The flow reads the kit's cell Liberty, and the sign-off the platform's
  copy of an older revision. The flow was up to 0.375 ns stricter on the
  engine's recursion loop for it on B5 and T6 (Flow timing against sign-off
  on B5 and T6, r12). The tables on B7 and T8 list no recursion path, and
  the library step there gives the sign-off at most 45 ps at the engine and
  135 ps at the top (Flow timing against sign-off).
* The drop over both levels is a sum of two runs.
* The top's sign-off power takes each engine at the activity of the engine
  bench; at the top's activity the engines take about 10% less (Power).
* A DRC run that checks the kit's single-port SRAMs inside, as a flat run
  of the merged GDS does, finds ``metal1_pin_Offgrid`` markers on Metal1 pin
  boxes of the kit's cell ``RM_IHPSG13_1P_BLDRV``, 1 nm off the 5 nm grid:
  10,240 in the engines' memories, when a run of the top checked the
  engines inside (Release run of 6f3e8f4, The kit's extra DRC rules). No
  run on B7 and T8 checked the engines inside. The sign-off treats the
  kit's memories as black boxes; the chip's flow should do the same or waive
  these shapes of the kit's layout.
* The A and B exchange convention and the permutation formula are open until
  they are checked against the DVB-RCS2 lower-layers standard (Dehradun-TDEC
  specification, Open items). A mismatch would fail every burst from a real
  demodulator.
* The kit's antenna deck, in a stricter copy that holds every net without a
  diode to the ratio of 200, runs on the filled top GDS at the end of
  ``make signoff`` and found no marker on T8 in the release run r18. It is
  seen to fail on a flat cell and, since commit 03bc59a, on a net drawn
  across a cell's edge; no broken copy of the top's own GDS was tried.
* Flat timing does not judge crosstalk, IR drop on delay, or the insertion
  and skew of ``hclk``.
* Shift and capture assume ``clk`` and ``hclk`` in phase from one tester
  clock (Test). A tester that runs them apart must not capture across the
  domains.
* The distance from the spine's cells at the west and east edges to the
  chip's own cells is for the chip to check.
