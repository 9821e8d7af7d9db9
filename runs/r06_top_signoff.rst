Top sign-off
============

Two whole sign-off runs of the top followed its routing. Both read the
engine as a hardened block whose own whole run had passed on the same GDS
and RTL (Engine sign-off record), and both ran the kit's main DRC rules
(the extra rules are left out at this size, as at a release).

First run (T3, d7f2a38)
-----------------------

Every check passed but one, and the rest of its failures were pending rows
that no longer covered a failure::

    OPEN  drc  fail rule/NW.b1: 176 of '5.1.NW.b1 : Min. PWell width between
               NWell regions (different net) is 1.8 um' at (636.12, 1969.38) in tdec, ...

The markers stood in columns at the side edges of the two staging buffers.
Rows ended four sites (1.92 um) from each buffer, which left 1.68 um of
p-well between its n-well and that of the last cell, the fault that the
engine had shown at its memories in its layout B3. The spine's rows now keep
eight sites (3.84 um) from the buffers' sides (d99cf33), and the stale
pending rows were removed.

Second run (T4, d99cf33)
------------------------

The layout was rebuilt from the floorplan on (about 40 seconds) and the
whole run repeated, with the run recorded::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================================  ============  ============
figure                                   T3            T4
=======================================  ============  ============
NW.b1 markers                            176           0
setup slack, sign-off (ns)               +0.853        +0.845
hold slack, sign-off (ns)                +0.137        +0.128
clock latency, top registers (ns)        2.477         2.391
clock skew, top registers (ns)           0.104         0.112
tap spread, slow corner (ns)             0.012         0.014
insertion over both levels, slow (ns)    2.592         2.508
skew over both levels, slow (ns)         0.177         0.101
power, typical corner (mW)               236.4         236.4
static drop (%)                          0.069         0.036
cells, all levels                                      107,889
=======================================  ============  ============

The tree figures over both levels are the flow's tree report
(``build/tdec/reports/11_final_clock.txt``). The power counts each engine
with the 56.6 mW of its own run.

.. image:: pictures/tdec_routed_t4.png
   :width: 60%

Not covered by these runs: flat timing across both levels with each
engine's parasitics on its instance (the top is timed against the engine's
Liberty views), the kit's density rules and extra DRC rules, and the inside
of the memories. The static drop of each level is taken from its own supply
pins as ideal sources, so the two levels' figures are not yet combined.

Flat timing across both levels then passed on T5, and the engine's drop was
taken again with the top's crossing points as its sources. The two levels'
drops add up to at most 0.084%, a sum of two runs rather than one analysis
of both grids (Whole sign-off from a clean checkout).
