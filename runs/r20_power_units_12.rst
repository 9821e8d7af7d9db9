Power of the gated engine by unit and pipeline stage
====================================================

Commit c6c0083 put clock gates on the engine's extrinsic pipeline, input
link, output pass, branch metrics and step address, and holds ``beta`` at
zero outside backward steps. The first layout of that RTL was given the
sign-off's power check alone, and it gave 51.00 mW against 57.00 mW for
release 1.1. We split those 51.00 mW the same way as r19 split release 1.1,
to see what each gate and the isolation saved against r19's predictions. No
layout was built and no sign-off was run for this record.

What was run
------------

The bind files and the generator still named release 1.1's registers, so
``make enables`` and ``make power-units`` did not fit the gated RTL. We
brought them up to date with the same rules as r19:

* The engine's bind file counts the extrinsic unit's step and held
  registers (``address_step`` and ``address_held`` in place of
  ``address_delay[0]`` and ``[1]``, and so on) under ``step`` and
  ``step_valid[0]``, as r19 counted the two halves of each delay pair.
* Every one of the sixteen clock gates has a count of its own enable, the
  share of the workload's rising edges at which the gate is open.
* The generator puts the renamed registers in the stages of r19, and each
  of the extrinsic unit's six stage gates in the row of the stage that it
  clocks (gates 0 and 1 input delays, 2 level one, 3 levels two and three,
  4 level four and differences, 5 write register). A clock gate stays in
  the clock tree group and counts with the unit it gates in the tree by
  sink rows, as the start metrics' gates did in r19. The cells that take
  ``step_valid[1]`` through buffers and inverters (the isolation) must
  all lie in level one, or the generator fails.

Release 1.1's bind file is kept as its own file. ``make power-units
ENABLES_RELEASE=1.1`` runs it on the RTL of 99d8425, which git exports into
the build folder, and writes Power by unit. The default, 1.2, runs the new
bind file on the working tree and writes Power by unit of the gated engine.

We checked the reproduction first. ``make power-units ENABLES_RELEASE=1.1``
on r18's two sign-off folders, with r19's run names, gave Power by unit
unchanged, and git showed no difference in the file after any change to
the generator. It took 11 s.

The gated engine's folder holds all that the generator reads. The top's
folder does too, but its power check counted the four engines at 0 mW, because it
found no run of the engine's own. Its report has the note "the power of
tdec_engine is only what Liberty and power.macro_mw state, if anything, so
power and IR drop are estimates" and gives 10.32 mW in total, where r18
has "each tdec_engine counts with the 57 mW of its own run". The generator
now stops on such a top::

    FAIL power units of tdec: the power check counts the 4 instances of tdec_engine at 0.000 mW, not at the power of a run of its own: report.json has no note "each tdec_engine counts with the ... mW of its own run"

so the table was made for the engine alone (``POWER_UNITS_LEVELS=tdec_engine``),
with the RTL runs at commit feb216a, in 10 s. Both RTL runs end with
``BENCH PASS`` and count 70,257 edges of ``clk`` in the engine, the same as
the power check's gate-level run. The power check's own lines are::

    total      51 mW on the run test=workload,seed=1, mode func, corner typ_1p20V_25C
    power_mw   51.001 (at most 52.4)

Split of the engine
-------------------

From Power by unit of the gated engine and Power by unit (mW):

=======================================  ==========  ==========  ======
row                                      r19 (1.1)   gated       change
=======================================  ==========  ==========  ======
extrinsic: input delays                  1.515       0.975       -0.540
extrinsic: level one                     5.757       2.988       -2.769
extrinsic: levels two and three          1.975       0.975       -1.000
extrinsic: level four and differences    0.915       0.460       -0.455
extrinsic: write register                0.385       0.191       -0.194
extrinsic: valid bits                    0.021       0.022       +0.001
recursion                                6.873       6.679       -0.194
normalization                            3.580       3.561       -0.019
branch metrics                           1.515       1.495       -0.020
step address                             0.472       0.173       -0.299
start metrics                            1.042       1.065       +0.023
input link                               0.251       0.098       -0.153
output pass                              0.252       0.045       -0.207
control                                  0.571       0.565       -0.006
memories                                 28.561      28.473      -0.088
clock tree                               3.190       3.082       -0.108
spares, fill and other                   0.127       0.152       +0.025
total                                    57.004      51.001      -6.003
=======================================  ==========  ==========  ======

The extrinsic unit falls from 10.57 to 5.61 mW. Its flops fall from 5.82
to 3.10 mW, its logic from 4.75 to 2.52 mW and its share of the tree from
1.29 to 0.99 mW. Level one alone gives 2.77 mW, 1.29 mW of flops and
1.48 mW of logic. Its registers no longer change while their enable is off
(0.0% of their changes, against 50.2% in r19). The isolation is 141 cells of
0.074 mW, all in level one. The engine's sequential group falls from 14.39
to 11.06 mW and its combinational group from 12.66 to 10.16 mW. The rows
that no gate touches (recursion, normalization, memories) move by up to
0.19 mW, which comes from the new layout and not from the gates.

Clock gates
-----------

=================================  ======  =====  =========================
gate                               open    flops  gate and tree behind (mW)
=================================  ======  =====  =========================
extrinsic stages 0 to 5            46.6%   870    0.915
branch metrics ``branch_load``     94.7%   131    0.265
input link ``in_ready``            4.7%    40     0.005
output pass ``busy || start``      2.9%    53     0.005
step address, N and P              0.0%    21     0.002
step address, offsets              0.0%    30     0.002
step address, training base        0.1%    16     0.002
start metrics, four banks          0.0%    512    0.006
=================================  ======  =====  =========================

Each stage gate is open at 32,768 of 70,257 edges, the backward steps. The
header gates open at 2 edges each and the training gate at 66. The twelve
new gate cells take 0.031 mW together, 2.31 uW each on average over all
sixteen, against the 1.57 uW of release 1.1's own gates that r19 assumed.

Savings against r19
-------------------

Each measure's power now is taken as in r19, flops and share of the tree of
its groups or the logic of its rows, and the saving is r19's power less
the gated engine's.

============================================  ========  =======  =======  ==============
measure                                       r19 now   gated    saved    r19 predicted
============================================  ========  =======  =======  ==============
extrinsic pipeline, stage by stage            7.080     4.040    3.040    3.740 to 2.851
level one quiet (beta isolated)               3.179     1.703    1.476    1.696
levels two to four and write logic quiet      1.540     0.767    0.773    0.822
input link on ``in_ready``                    0.305     0.105    0.200    0.284 to 0.189
output pass while a decision is pending       0.349     0.068    0.281    0.319 to 0.209
branch metrics on the load tag                1.310     1.373    -0.063   0.066 to 0.053
step address on its loads                     0.559     0.192    0.367    0.408 to 0.277
all measures                                  14.322    8.248    6.074    7.335 to 6.097
============================================  ========  =======  =======  ==============

The pipeline's gates saved 3.04 mW, within r19's range and near its middle.
The quiet logic saved 2.25 mW against 2.52 mW predicted. The logic left
in level one (1.70 mW) is more than r19's 46.6% share of its cycles would
leave (1.48 mW). The input link, output pass and step address saved within their ranges.
The RTL left part of each on the free clock, and Power by unit of the gated
engine gives 0.11 to 0.05 mW as what is left of them (``count`` and
``expected`` of the input link, the output pass's handshake, and the step
address's ``index`` and ``base``). The branch metrics' gate is open in
94.7% of the cycles and saved nothing. Its flops and tree take 0.063 mW
more than in r19, the gate and the buffers behind it included.

The measures together saved 6.07 mW, just below r19's 6.10 to 7.34 mW, and
the engine as a whole 6.00 mW. It takes 51.00 mW, 0.09 mW above r19's
49.67 to 50.91 mW and 1.40 mW below the target of at most 52.40 mW.

Bad inputs
----------

On the gated engine's copies, with ``POWER_UNITS_LEVELS=tdec_engine``::

    PASS power-units-bad-instance: the check failed as it must, with: FAIL power units of tdec_engine: layout/final.v holds the instance u_extrinsic.alpha_held_moved[0]$_DFF_P_, which power/instances.tsv does not list
    PASS power-units-bad-line: the check failed as it must, with: FAIL power units of tdec_engine: layout/final.v line 119463 cannot be read: expected ), found '.'
    PASS power-units-bad-count: the check failed as it must, with: FAIL power units of tdec_engine: build/checks/power_units_bad/count/tdec_engine.log line 19: u_extrinsic.alpha_held counts 69,257 cycles of clk, the power check's workload 70,257
    PASS power-units-bad-sum: the check failed as it must, with: FAIL power units of tdec_engine: the clock group's instances add up to 3.050 mW, the power check gives 3.082 mW
    PASS power-units-bad-gate: the check failed as it must, with: FAIL power units of tdec_engine: 1 clock gates have no count of their enable, such as u_extrinsic.g_gate[2].u_gate

With ``ENABLES_RELEASE=1.1`` the first four give r19's lines word for
word. The isolation check was seen to fail once, by hand, on a copy
whose isolation cell ``_31617_`` drives the data pin of ``u_control.op[0]``::

    FAIL power units of tdec_engine: 1 cells of the isolation on u_extrinsic.step_valid[1] reach other rows than extrinsic: level one, such as _31617_

A sign-off folder without power, activity or netlist files fails with
``FAIL power units:`` and the folder, followed by the list of what it lacks.

What was not checked
--------------------

* The top was not split. Its power check has to be run again with the
  engine's own run, so that each engine counts with its 51.00 mW.
* The gated engine's layout went through the power check alone. The sign-off's
  other checks were not run on it, and its goals check gave errors on
  the figures that this run did not measure.
* Part of each measure's saving comes from the new layout and not from the gates, so the
  per-measure figures carry up to 0.2 mW of place-and-route spread.
* The enable counts come from RTL runs without delays, and the activity
  has no glitch power, as in r19.
* The isolation check and the missing-part check have no make target of
  their own. The isolation's bad input names a cell of this layout.
* CI does not run ``make power-units`` or its bad inputs.
