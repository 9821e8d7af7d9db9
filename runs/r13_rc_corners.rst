Sign-off RC in the flow, scan shares and scan_en timed (B6, T7)
===============================================================

Run r13 rebuilt both levels at commit 29fb73f on four threads (layouts B6
and T7) and judged them with the sign-off command's timing, power and
routing checks, the routed checks, the port budgets and the correlation of
the flow's timer with the sign-off. The layouts were built twice, in the
working tree and in a clean clone by ``make handoff HANDOFF_RELEASE=1``;
the clone's sign-off runs wrote runs/signoff.csv (``--record`` with
``--only``). The whole sign-off of these layouts is the release run of
release 1.0.1 (Releases).

.. image:: pictures/tdec_engine_routed_b6.png
   :alt: engine B6 after routing

.. image:: pictures/tdec_routed_t7.png
   :alt: top T7 after routing

What changed
------------

* Every corner is timed on the sign-off's RC. The flows estimated and
  extracted on nominal wires at every corner and wrote the platform's 2 ohm
  vias into the database. Now each loaded corner gets the platform's wire
  values with capacitance times 1.12 (slow, max RC), 1.0 (typical) or 0.88
  (fast, min RC), every via takes the technology LEF's resistance (20 ohm
  for Via1 to Via4), and the final stage writes ``11_final.slow.spef``,
  ``.typ.spef`` and ``.fast.spef`` from the nominal extraction by its
  capacitance unit, as sign-off derives its corners. Repair, the Liberty
  views, flat timing, the tree report, the port budgets, the Liberty check
  and the hand-off SPEF (one per corner) read them.
* The engine is built against its sign-off scan shares (55% to the top on
  scan inputs, 37% on scan outputs) instead of 25%.
* ``scan_en`` is timed in shift mode as a tester input (10 ns) instead of
  held at 1. At the top its paths into the ``hclk`` domain then counted as
  crossings, whose locked 9.615 ns bound cannot hold a 10 ns input delay
  (-6.209 ns). The tester drives ``clk`` and ``hclk`` in phase for shift and
  capture, so the shift constraints keep the two clocks related and time the
  paths between the domains. Those then missed hold by up to 0.125 ns at
  fast (73 endpoints, ``hclk`` registers into the ``clk`` synchronizers),
  so the top's global-route stage repairs hold under the shift constraints
  first (149 buffers in its first pass).

Sign-off timing and power (clone, ``--only``)
---------------------------------------------

::

    tdec_engine: PASS placement, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions, power, routing, lvs
      setup_slack_ns=0 hold_slack_ns=0.099883 power_mw=57.157 cell_area_um2=4.3792e+05 exceptions=7
    tdec: PASS placement, parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions, power, routing
      setup_slack_ns=0.73282 hold_slack_ns=0.14896 exceptions=11 excepted_endpoints=396 timed_endpoints=13074
    tdec: PASS power, with the engine's run of lvs and power beside it: power_mw=239.06

The engine's setup figure is 0 at the scan-input lockup latches, which
borrow 1.774 ns at slow in the sign-off's timing (``scan_in[0]`` to
``scan_lockup_in_0``); its worst flop path is the extrinsic memory's read
at +0.659 ns. The crossings check of the top passed in both modes.

Before and after
----------------

=============================================  ======================  ======================
figure                                         r11 (4039a99, B5, T6)   r13 (29fb73f, B6, T7)
=============================================  ======================  ======================
engine sign-off setup, flop paths, slow        +0.906 ns               +0.659 ns
engine sign-off hold, fast                     +0.082 ns               +0.100 ns
engine input latch borrow, sign-off, slow      1.669 of 4.695 ns       1.774 ns
engine alone, latch borrow, slow / fast        not measured            1.825 / 1.215 ns
engine alone, launched setup, slow / fast      not measured            +0.352 / +0.688 ns
top sign-off setup, slow                       +0.727 ns               +0.733 ns
top sign-off hold, fast                        +0.106 ns               +0.149 ns
flat func setup, slow / fast                   +0.713 / +1.506 ns      +0.618 / +1.471 ns
flat func hold, slow / fast                    +0.299 / +0.108 ns      +0.262 / +0.077 ns
flat shift setup, slow / fast                  +3.675 / +7.181 (r08)   +6.957 / +8.602 ns
flat latch borrow, slow                        0.140 ns                0.320 ns
``scan_en``, flat shift, setup slow / fast     not timed               +24.544 / +27.528 ns
``scan_en``, flat shift, hold slow / fast      not timed               +0.856 / +0.319 ns
insertion, flat, slow / fast                   2.406 / 1.042 ns        2.566 / 1.089 ns
skew, flat, slow / fast                        0.110 / 0.055 ns        0.175 / 0.076 ns
insertion, tree report, slow / fast            2.382 / 1.033 ns        2.533 / 1.079 ns
skew, tree report, slow / fast                 0.108 / 0.047 ns        0.144 / 0.067 ns
engine tap spread, slow / fast                 0.010 / 0.004 ns        0.010 / 0.003 ns
port budgets, links, worst                     +1.736 ns               +1.172 ns
port budgets, scan in / out, func              +1.551 / +0.423 ns      +1.514 / +0.406 ns
port budgets, scan, shift                      +3.666 ns               +2.430 ns
Liberty check, slow and fast                   339 within              339 within
engine hold buffers                            1.68%                   1.74%
top hold buffers                               2.14%                   3.02%
engine power                                   56.65 mW                57.16 mW
top power, four engines included               237.11 mW               239.06 mW
=============================================  ======================  ======================

The slow corner lost 0.1 ns of flat setup and gained 0.15 ns of
insertion, as max RC loads every wire 12% more. The engine's flop paths
lost 0.25 ns in the sign-off, because repair now sees the scan-input
latches' paths, which launch +0.352 ns at the engine's own level. Fast hold
inside the engine fell to +0.077 ns in flat timing on min RC. The top's
hold buffers grew by the capture repair.

Correlation
-----------

``make correlation`` on these layouts and the clone's sign-off outputs
(Flow timing against sign-off, regenerated by the release run) shows no
listed path on which the flow is kinder than the sign-off. The via step now
moves no path, so the flow's extraction takes the LEF's via resistances.
The largest remaining differences are the library (the sign-off reads the
platform's older copy of the cell Liberty; up to +71 ps), the timer's
reference-pin convention at the top's ports (+157 ps on the scan outputs)
and the extractor (under 15 ps).

Not run here
------------

DRC, the density and extra rules, equivalence, the benches, mutants and
IR drop were not run on B6 and T7 in r13; the release run runs them.
