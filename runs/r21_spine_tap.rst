Spine tap stage on T8
=====================

The top's clock reaches the spine's own registers through a fifth tap, and a
chain of delay cells ahead of that tap is meant to make them meet the
engines' registers at the same mean arrival. The tree stage and the global
route stage size the chain on estimates, with the engines' arrivals composed
from the engine's views. On T8 (release 1.1) flat timing then put the
spine's registers 87 to 95 ps early at the slow corner, while the tree
report at global route read them 4 ps late (Release run of 99d8425). The
next release asks for the spine's mean within 25 ps of the engines' at both
corners in flat timing.

We added a stage ``10_1_spine_tap`` between detailed routing and the final
stage, and the final stage now starts from its database. It writes the
routed top's netlist and extraction as the final stage does, measures the
spine and the engines in flat timing with the engines' final netlists and
parasitics (func mode, one corner a session, the sinks and groups of flat
timing), sizes the chain, routes the chain's nets alone again, and measures
once more in fresh sessions. It fails beyond 25 ps at either corner, on
negative flat setup or hold, on router markers or antenna violations, on a
placement check, and when any net outside the chain changed its wiring.

What was run
------------

The stage folders of both levels were copied from the working build, made
with ``THREADS=3`` from release 1.1's inputs (B7 and T8, 12,884 top cells).
The copy's ``10_route.odb`` was byte-identical to the working build's at the
time of the copy, and the stage's own netlist and slow and fast SPEFs of the
routed top came out byte-identical to T8's final files, so its figures
before the change are flat timing's own. At commit d58e5a6, in the worktree
of branch spine-tap:

* ``make top-final THREADS=3``: every stage up to ``10_route`` unchanged,
  ``10_1_spine_tap`` in 33 s and ``11_final`` in 3 s;
* ``make routed-checks THREADS=3``: "routed checks: 11 passed, 0 failed"
  in 364 s, ``check-spine-tap-bad`` among them;
* ``make top-gds THREADS=3``: the unfilled GDS in 9 s (digest
  ``89f9123b56fb``) and the filled one in 825 s (``d0afb81a80b1``). Every
  layer's density before and after fill and in the 800 um windows equals
  T8's to the 0.01%, and Metal2 takes 138,316 fill squares against T8's
  138,319;
* the sizing session alone on six made-up offsets, outside make (below).

Excerpts of the stage's log::

    spine tap: flat timing puts the spine -0.0911 ns slow and -0.0388 ns fast from the engines
    spine tap: 219 fill cells cleared within 40.0 um of clock_tap_spine, 105187 cells held
    clock: sg13g2_buf_1           adds 0.094 ns slow, 0.039 ns fast ahead of clock_tap_spine
    spine tap: chain (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1) becomes (sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1), 2 cells kept, +0.0030 ns slow and +0.0004 ns fast expected
    spine tap: 217 of 219 fill cells put back
    spine tap: 2 nets routed again: clock_tap_spine_delay2_clock clock_tap_spine_delay1_clock
    route: 0 markers left by the router
    route: 0 antenna violations
    spine tap: 0 nets outside the chain changed their wiring
    PASS spine tap slow: spine mean -0.0010 ns from the engines', within 0.025 ns
    PASS spine tap fast: spine mean -0.0009 ns from the engines', within 0.025 ns

One ``sg13g2_buf_1`` went in between the second delay cell and the tap, on
the row above the tap. The two old cells and the net from the tree's centre
kept their wiring, and only the two nets at the new cell were routed again.

Before and after
----------------

Flat timing of ``make routed-checks``, both modes at both corners, the
tree report and the final stage's own timing of the top with the engines'
views. "Before" is T8 as released (r18 and the stage's own first measure;
the final stage's figures from the release's final stage script run again
on T8's ``10_route.odb`` in a scratch folder), "after" this run's top.

======================================  ===================  ===================
figure                                  before (T8)          after
======================================  ===================  ===================
spine mean, slow, ns                    2.306                2.396
engines' means, slow, ns                2.393 to 2.401       2.393 to 2.401
spine from the engines, slow            -91.1 ps             -1.0 ps
spine mean, fast, ns                    0.968                1.006
engines' means, fast, ns                1.006 to 1.009       1.006 to 1.009
spine from the engines, fast            -38.8 ps             -0.9 ps
func setup, slow / fast, ns             +0.558 / +1.500      +0.558 / +1.504
shift setup, slow / fast, ns            +7.243 / +8.677      +7.243 / +8.677
hold, slow / fast, ns                   +0.261 / +0.046      +0.261 / +0.046
hold across the engines, fast, ns       +0.260 to +0.276     +0.255 to +0.307
hold across the engines, slow, ns       +0.756 to +0.819     +0.753 to +0.877
scan_en hold, shift, slow / fast, ns    +0.748 / +0.266      +0.664 / +0.230
insertion, slow / fast, ns              2.619 / 1.118        2.619 / 1.118
skew over both levels, slow / fast, ns  0.265 / 0.115        0.175 / 0.077
tree report, spine from the engines     -63 / -31 ps         +27 / +7 ps
tree report skew, slow / fast, ns       0.237 / 0.107        0.161 / 0.069
final stage, top alone, setup slow      +0.645 ns            +0.634 ns
final stage, top alone, hold fast       +0.125 ns            +0.120 ns
top cells, cell area um2                12,884, 244,793      12,885, 244,801
======================================  ===================  ===================

The flat hold at the fast corner, +0.046 ns, lies inside the engines and
does not move. Across the engines' boundaries the least hold at the fast
corner fell by 5 ps to +0.255 ns, now at ``u_engine3``, whose own figure
fell by 21 ps; at ``u_engine0``, ``u_engine1`` and ``u_engine2`` it rose by
35, 8 and 36 ps. The shift mode's ``scan_en`` hold into the spine's
registers fell by 36 ps at the fast corner, as the later spine clock
predicts, and keeps +0.230 ns. The Liberty check passed with 339 figures
within its tolerance at both corners.

The tree report composes the engines' arrivals from the engine's views and
reads the engines 28 ps earlier than flat timing at the slow corner (2.369
against 2.397 ns). It now puts the spine 27 ps late there. Flat timing is
the measure that the stage sizes on and judges.

The bad inputs
--------------

``check-spine-tap-bad`` ran the stage's measure on the routed top as it
stood before the stage and its verdict against 25 ps::

    PASS check-spine-tap-bad: the check failed as it must, with: FAIL spine tap slow: spine mean -0.0911 ns from the engines', beyond 0.025 ns
    PASS check-spine-tap-bad-limit: the check failed as it must, with: FAIL spine tap: limit '0' is no positive time in ns

Other engines
-------------

The engine's insertion will change in the next release. The sizing session
was run alone on the routed top with made-up flat offsets in place of the
measured ones, to see the chain it builds and that its routing leaves
every other net alone. These cases were not measured in flat timing
afterwards, so their offsets are those expected on placement estimates:

=====================  ==========================================  ================
offsets, slow / fast   chain after the first cell                  expected
=====================  ==========================================  ================
-1.200 / -0.500 ns     4 x dlygate4sd2, dlygate4sd1                -15.0 / -3.3 ps
-0.600 / -0.250 ns     dlygate4sd1, dlygate4sd2, 3 x buf_1         -13.3 / -6.0 ps
-0.300 / -0.130 ns     2 x dlygate4sd1, buf_1                      +5.1 / -6.4 ps
+0.100 / +0.040 ns     buf_1                                       +9.5 / +2.1 ps
+0.300 / +0.130 ns     none                                        +115.7 / +53.1 ps
=====================  ==========================================  ================

Each routed with no marker, no antenna violation and no other net's wiring
changed. The first cell of the chain stays in every case, because the net
that feeds it also drives the engines' branches. In an earlier version that
replaced the first cell, routing that net again moved the wiring of a
neighbouring signal net, which the stage's own check caught. The stage
therefore cannot take the spine earlier than the first cell allows, as the
last case shows.

What was not checked
--------------------

* The sign-off command did not run on this layout, so release 1.1 stays
  on T8.
* The filled GDS of this run was not checked with the antenna deck or the
  kit's DRC. The cleared fill was put back cell for cell where the chain
  left room, and the two gaps beside the new cell took plain fill cells,
  since a decap placed after routing can break rule M1.b.
* The own checks on the placed layouts, the port budget table, the
  fill bound, the correlation and the ECO were not run again.
* The stage measures in func mode. Shift mode, whose clocks are the same,
  was read only in the routed checks.
* The additive steps err once several cells stand in a row, which the
  stage meets with a second mix and a search on the chain's tail, measured
  on placement estimates. The routed chain came within 4 ps of that
  estimate on T8; for other engines only the flat measure after the change
  shows it.
