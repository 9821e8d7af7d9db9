Power of release 1.1 by unit and pipeline stage
===============================================

The next release is to add clock gates to the engine, and before any RTL
change we wanted to know what each planned gate can save. We split the
sign-off power of release 1.1 (commit 99d8425, release run r18, layouts B7
and T8) by unit, register group and, in the extrinsic unit, by pipeline
stage, and counted in RTL runs how often each register group's next value
is used. No layout was built and no sign-off was run.

What was read
-------------

``make power-units`` copied from r18's two sign-off output folders what
the split reads into ``build/power_units``: ``report.json``,
``power/instances.tsv``, ``power/clocks.log`` (the power check's clock and
sequential groups), ``power/power.tcl`` (for the cells' Liberty file),
``power/macro*.lib``, ``activity/run.log`` and ``layout/final.v``, the flat
netlist that the power check read. ``POWER_ENGINE_SIGNOFF`` and
``POWER_TOP_SIGNOFF`` named the two folders, ``POWER_RUN`` the run. The
generator, ``flow/scripts/power_units.py``, reads the power check's
figures with the functions of the existing power split and writes
Power by unit into ``doc/generated``.

The enable counts come from ``make enables``, which runs each level's
``workload`` bench with seed 1 and the signed-off period in the simulator,
with the locked bench and model as they are and a bind file beside the RTL
(``tests/enables``). The runs were made at commit 83ed517, whose RTL,
benches and model are those of 99d8425. Each counting module prints, for
its register group, the clock edges counted, the edges with the enable
true, the edges with any bit changed, the bit changes and the changes that
follow an edge with the enable false. The engine's run counts 70,257 edges
of ``clk`` and the top's 112,960 of ``clk`` and 54,305 of ``hclk``, the
same as the power check's gate-level runs, and the generator fails on any
other count. Both runs end with ``BENCH PASS``, and ``make enables``
took 5 s for the two.

How it is attributed
--------------------

* Flops, latches and memories go to the row of their register group, the
  instance name without bit indices.
* Clock buffers and clock gates go to the clock tree. Each is also split
  among the register groups whose clock pins it reaches, in proportion to
  the pins, which gives each group its share of the tree.
* Every combinational, tie and repair cell is traced through combinational
  cells to the pins that capture its output. A flop's data pin counts for
  its register group, a memory's or an engine's input pins form a group of
  their own, and so do a clock gate's enable and each output port. Resets,
  scan enable, scan data and the clock path are special groups in "other".
  A cell's power is split in equal parts among the groups that it reaches.
  In the engine 1,623 cells (1.686 mW, 13.3% of the combinational group)
  reach groups of more than one row.
* Filler, decap and tap cells, which the netlist lacks, go to spares and
  fill with the spare cells.

The rows add up to every group, kind and total of the power check within
0.1%, and the generator fails otherwise.

Split of the engine
-------------------

Lines from Power by unit (mW):

=======================================  ======  =====  ==========  =============  ======  ======
row                                      cells   flops  sequential  combinational  macro   total
=======================================  ======  =====  ==========  =============  ======  ======
extrinsic: input delays                  241     236    1.483       0.032                  1.515
extrinsic: level one                     6,945   382    2.578       3.179                  5.757
extrinsic: levels two and three          2,282   142    0.917       1.059                  1.975
extrinsic: level four and differences    827     74     0.572       0.344                  0.915
extrinsic: write register                338     36     0.248       0.137                  0.385
extrinsic: valid bits                    7       6      0.021       0.000                  0.021
recursion                                10,628  240    1.540       5.333                  6.873
normalization                            1,956   348    2.437       1.143                  3.580
branch metrics                           796     131    1.104       0.411                  1.515
step address                             839     87     0.416       0.056                  0.472
start metrics                            559     512    0.981       0.061                  1.042
input link                               296     57     0.249       0.002                  0.251
output pass                              268     59     0.251       0.001                  0.252
control                                  496     97     0.509       0.062                  0.571
memories                                 1,625   184    1.071       0.732          26.758  28.561
clock tree                               549     0                                         3.190
=======================================  ======  =====  ==========  =============  ======  ======

The extrinsic unit takes 10.57 mW, 5.82 mW in its flops and 4.75 mW in its
logic, and its flops take 1.29 mW of the clock tree besides. Its first
level alone is 5.76 mW. The
step address's adders count with the control's address pipeline and the
memories' address pins, which capture them.

Enable counts
-------------

The extrinsic pipeline's enables are true in 46.6% of the cycles: the
backward steps of sixteen half-iterations of two bursts. The branch
metrics' load tag and the step counters are true in 94.7%, the input
link's ``in_ready`` in 4.7%, the output pass's ``busy || start`` in 2.9%,
and the header registers of the step address in at most 0.1%.
``alpha_held`` changes only when it is loaded (0% of its changes while
off), whereas the first level's registers change in 97% of the cycles,
half of it while off, because ``beta`` moves in the forward passes too.

Savings
-------

==========================================  ==========  =============
measure                                     power now   net saving
==========================================  ==========  =============
extrinsic pipeline, stage by stage          7.080       3.740 to 2.851
first level quiet (beta isolated)           3.179       1.696
levels two to four and write logic quiet    1.540       0.822
input link on ``in_ready``                  0.305       0.284 to 0.189
output pass while a decision is pending     0.349       0.319 to 0.209
branch metrics on the load tag              1.310       0.066 to 0.053
step address on its loads                   0.559       0.408 to 0.277
all measures                                            7.335 to 6.097
==========================================  ==========  =============

Of the pipeline's saving 3.09 mW is flop power and 0.68 mW clock tree at
the upper figure. A gate's saving is the group's flop power and its share
of the tree times the share of cycles with the enable false. The lower
figure keeps, in every such cycle, the 1.92 uW a flop that the start
metrics' banks still take with their clock stopped, from their data pins.
Each added gate costs 1.57 uW, the mean of the engine's own four, one for
every 128 flops of a group. Quiet logic is the row's combinational power
times the share of cycles with the stage's enable false.

Against the plan's bounds:

=============================================  ====================  ==================
measure                                        plan                  measured
=============================================  ====================  ==================
extrinsic pipeline, flops                      2.6 to 3.2 mW         2.20 to 3.09 mW
extrinsic pipeline, clock tree                 about 0.6 mW          0.68 mW
first level logic                              about half of 5.4 mW  1.70 of 3.18 mW
input link and output pass                     under 1 mW            0.40 to 0.60 mW
branch metrics and step address                about 0.1 mW          0.33 to 0.47 mW
all                                            about 6 mW            6.10 to 7.34 mW
=============================================  ====================  ==================

The extrinsic unit's logic is 4.75 mW in this split, not 5.4 mW, and its
quiet logic saves 2.52 mW, about half of it. The step address saves more
than planned because its header registers load twice in the run and take
0.41 mW of flops and tree. The branch metrics are busy in 94.7% of the
cycles and save little.

With every measure the engine would take 49.67 to 50.91 mW against the
target of at most 52.40 mW, so the target is in reach with 1.5 to 2.7 mW
to spare. At the activity of their own bench the four engines at the top
would then count 198.7 to 203.6 mW in place of 228.0 mW.

Beyond the plan, the forward-metric memories' read registers (128 flops)
load every cycle and are used in 46.6%, which is worth 0.44 mW if gated on
the read strobe of the cycle before. The recursion and normalization are
busy in 94.8% of the cycles and leave 0.10 and 0.15 mW. The control's tag
registers change in under 2% of the cycles and take 0.09 mW. At the top
the largest groups outside a gate are the order queue (248 flops, 1.46 mW
of flops and tree with under 0.1% of its cycles written), the staging
records (0.84 mW) and the dispatcher's FIFO and lanes (0.79 and 0.66 mW).
Flops and tree take 9.59 mW of the top's own 10.35 mW.

Bad inputs
----------

::

    PASS power-units-bad-instance: the check failed as it must, with: FAIL power units of tdec_engine: layout/final.v holds the instance u_extrinsic.alpha_held_moved[0]$_DFF_P_, which power/instances.tsv does not list
    PASS power-units-bad-line: the check failed as it must, with: FAIL power units of tdec_engine: layout/final.v line 118973 cannot be read: expected ), found '.'
    PASS power-units-bad-count: the check failed as it must, with: FAIL power units of tdec_engine: build/checks/power_units_bad/count/tdec_engine.log line 13: u_extrinsic.alpha_held counts 69,257 cycles of clk, the power check's workload 70,257
    PASS power-units-bad-sum: the check failed as it must, with: FAIL power units of tdec_engine: the clock group's instances add up to 3.164 mW, the power check gives 3.190 mW

What was not checked
--------------------

* No gated design was built or signed off. The savings scale the signed-off
  power by counted cycles, and a group's power is taken as spread evenly
  over the cycles, which the RTL runs do not show.
* The isolation's AND gates, the enable logic of the new gates and the
  tree that the router would build behind them are not counted. Nor is the
  effect of the gates on timing, hold or the clock tree's skew.
* The enable counts come from RTL runs without delays. Only their clock
  counts are compared with the power check's gate-level runs, and the
  activity has no glitch power.
* The top's counts cover its 35 main register groups. The rest of the
  top's groups are listed as not counted.
* The top's power check counts each engine at the 57.00 mW of its own
  bench, so the top's figure does not show the engines at the top's
  workload (Power split, Engines at the top's activity).
* CI does not run ``make power-units`` or its bad inputs.
