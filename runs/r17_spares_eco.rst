Spare cells and the metal-only ECO, whole sign-off with ``--record``
====================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` ran in a fresh
clone of commit 09ef5a1 with an empty home folder, its build folder a copy
of the working build's engine and top stage folders and, once built there,
of its ECO folder; every stage stamp read "inputs unchanged" for them, and
the ECO's stages ran again in the clone on the commit's scripts. The
clone's checkout moved from 19bee82 to 09ef5a1 by fast-forward while the
engine's sign-off ran; the two differ in the ECO's scripts and in the own
checks' spare code, which ran later from 09ef5a1. The run wrote
runs/signoff.csv for all four configurations. The layouts are B7 (engine)
and T8 (top), the first with spare cells, and E2, the ECO of B7.

Spares
------

The spare stages put 33 islands (693 cells) into the engine and 32 islands
(512 cells) into the top (Dehradun-TDEC specification, Spare cells). The
spare check on the final databases, from the run's routed checks::

    PASS spares of tdec_engine: 33 islands, 693 spare cells, reach 223.2 um (plan 33 islands, at most 240.0 um), every input tied and no output loaded, dont_touch as planned, in build/tdec_engine/11_final.odb
    PASS spares of tdec: 32 islands, 512 spare cells, reach 226.7 um (plan 32 islands, at most 240.0 um), every input tied and no output loaded, dont_touch as planned, in build/tdec/11_final.odb

Three things had to change before the layouts ran through. The engine's
tree report collected every register's clock pin, and stopped at the
spare flops, whose clock is tied low (``no rising clk arrival at
spare00_dfrbpq_0/CLK``); it now collects the registers of ``clk``. The
top's constraint-gap check and the engine's CI check listed the spare
flops' clock pins as unclocked; a clock pin tied by its island's tie is
now allowed, and no other. The tie nets first carried their tie cell's
name, which a Verilog netlist cannot hold beside the cell (the sign-off's
netlist reader stopped on ``spare00_tie_0``); they are now
``spareNN_tie_K_low``.

Sign-off
--------

Excerpts of the run's log::

    SIGNOFF PASS tdec_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tdec: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    own checks: 12 passed, 0 failed
    routed checks: 10 passed, 0 failed
    PASS antenna antenna_top: no marker in 31 rules
    GDS checks: 2 passed, 0 failed
    PASS  frozen       22 of 22 items passed, 148 s
    SIGNOFF PASS tdec_engine_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS tdec_eco: 30 passed; not applicable: lock, rebuilt, faults, record
    ECO checks: 5 passed, 0 failed
    record_run: signoff exit 0 after 11760 s

The record check reads N/A, since ``--record`` writes the figures in place
of comparing them: runs/signoff.csv now holds 15 rows for each engine and 17
for each top configuration. The lock check reads N/A in the clone, which has
no copy of the locked limits beside it. The engine took 25 minutes, the top
47, the own, routed and GDS checks 34, the ECO's layout 23 (two fill runs
of 8 and 14 minutes), its engine 23 and its top 41, and the ECO's checks 4.

Release 1.0.1 against this run
------------------------------

=================================  ====================  ====================  ====================
figure                             release 1.0.1 (r15)   B7, T8 (this run)     ECO, E2 (this run)
=================================  ====================  ====================  ====================
engine cells after layout          30,170 (B6)           30,858 (693 spares)   30,858
engine cell area, um2              437,924               446,246               446,246
engine utilization                 53.8%                 54.1%                 54.1%
engine setup slack, ns             0 (latches)           0 (latches)           0 (latches)
engine hold slack, ns              +0.0999               +0.0635               +0.0635
engine hold buffers                1.90%                 1.87%                 as B7
engine power, mW                   57.157                57.004                56.968
engine IR drop (VDD)               0.046%                0.067%                0.067%
top cells after layout             12,398 (T7)           12,884 (512 spares)   12,884
top cell area, um2                 238,597               244,793               244,793
top setup slack, ns                +0.733                +0.675                +0.675
top hold slack, ns                 +0.149                +0.142                +0.142
top hold buffers                   3.26%                 3.25%                 as T8
top power, mW                      239.06                238.36                238.23
top IR drop (VDD)                  0.168%                0.155%                0.155%
outline aspect                     0.98222               0.98222               0.98222
flat func setup, slow / fast, ns   +0.618 / +1.471       +0.558 / +1.500       +0.548 / +1.504
flat hold, slow / fast, ns         +0.262 / +0.077       +0.261 / +0.046       +0.261 / +0.046
flat insertion, slow / fast, ns    2.566 / 1.089         2.619 / 1.118         2.619 / 1.118
tree taps spread, slow / fast, ns  0.010 / 0.003         0.008 / 0.003         0.008 / 0.003
Liberty check                      339 within            339 within            339 within
=================================  ====================  ====================  ====================

Without their spares B7 and T8 hold 30,165 and 12,372 cells, against
B6's 30,170 and T7's 12,398. Every bar holds with margin. The engine's hold
slack fell by 36 ps and the top's flat hold at the fast corner by 31 ps,
both still positive. The spares are fixed before detailed placement, so the
placement and every repair after it differ from B6's and T7's; we did not
trace which paths moved, nor why the engine's drop rose from 0.046% to
0.067%. The ECO's figures differ from B7's and T8's only through the three
rerouted nets: 210 um of wire more, 36 uW less engine power and 10 ps less
flat func setup at the slow corner.

The ECO
-------

``eco/engine_edit.tcl`` found the flag register ``u_control.exchange[2]``,
driven by ``_44615_`` (``sg13g2_nor2_1``), whose input ``A`` reads
``u_control.address[1][0]``, and took the nearest free spare inverter,
``spare26_inv_0``, 164.4 um away. It moved ``_44615_/A`` to the spare's
output on the new net ``eco_exchange_odd`` and the spare's input from
``spare26_tie_1_low`` to the address net. The three nets alone were routed
again, with every other net held as special wiring, and spliced back: the
final DEF differs from B7's in those nets and their connections only. The
splice stage's rule check found no marker and no antenna violation on the
whole engine.

The ECO's ``frozen`` check kept netlist, clock tree, placement, base layers,
ports, pins, pin order, outline and every metal and via layer, with 0
changes outside the except list and every listed name matched; its goals
gave 0 cells added, removed, moved and resized and 3 nets rerouted. At the
top ``frozen`` kept ports, netlist and clock tree against T8's netlist, with
0 changes, and ``levels`` read the ECO engine's run (``says PASS``). The
ECO's final netlist is equal to the patched RTL (``eco-engine-equivalence``,
and the sign-off's ``equiv`` and ``rtl``), and the patched benches, gate-level
runs, coverage and mutants passed at both ECO levels. The own check of the
layers below Metal1::

    PASS gds base layers tdec_engine: 7 layers and the instances of 189 cells equal between build/tdec_engine/tdec_engine.gds and build/eco/tdec_engine/tdec_engine.gds
    PASS gds base layers tdec: 7 layers and the instances of 190 cells equal between build/tdec/tdec.gds and build/eco/tdec/tdec.gds
    PASS tree compare: engine taps and engine sinks within 0.000 ns of build/checks/tree.txt at both corners (limit 0.002 ns)

From the patched RTL to both ECO levels signed off took 87 minutes in this
run: the patched sources and the patched engine's synthesis seconds, the
engine's edit, held route, splice and final stage 14 s, the two GDS and
fill stages 22 minutes, the ECO engine's sign-off 23 minutes and the ECO
top's 41 minutes.

Pictures
--------

runs/pictures/tdec_engine_spares_b7.png shows B7's unfilled GDS in the
kit's colours with every spare island framed in white
(``make engine-picture-gds``); runs/pictures/tdec_routed_t8.png is T8's
routed DEF.

Not run or not met
------------------

* This was not the release run: its checkout began at 19bee82 and moved to
  09ef5a1 during the engine's sign-off, and the stage folders were copied
  from the working build. The release run of the release commit, from an
  empty build folder, and ``make handoff HANDOFF_RELEASE=1`` have not run.
* The kit's extra DRC rules were left out at every level of the run, as the
  sign-off command does above 10,000 cells. They were run after it, on the
  same GDS of B7 and T8, by ``signoff run --only drc`` in the clone on copies
  of the two configurations with ``extra_rules = true`` (not committed),
  four threads each, the engine standing as a black box at the top on the
  run's passing engine report: engine ``PASS drc 3 of 3 items passed,
  1252 s``, top ``PASS drc 3 of 3 items passed, 2013 s``, each "ran 862
  KLayout rules, density" with no marker. They were not run on the ECO's
  GDS.
* The engine bench's new ``start_metrics`` run (7652d3d) came after this
  run and is not in its bench check.
