Engine sign-off
===============

The whole sign-off run of the engine on layout B4 (commit 99c90d1, the
routed database that ``make engine-gds`` rebuilds), with the run recorded,
gave SIGNOFF PASS. It took about 20 minutes on 4 threads. Lines from the
report::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  power        3 of 3 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ===========
figure                         value
=============================  ===========
setup slack (ns)               +0.906
hold slack (ns)                +0.082
power, typical corner (mW)     56.6
cell area (um2)                426,910
wire length (um)               1,260,456
burst_cycles                   35,527
decode_cycles                  33,482
=============================  ===========

The figures stand in ``runs/signoff.csv``, which later runs are compared
with. What the run does not cover: the kit's density rules, the inside of
the memories, and the supply points, which it takes as every TopMetal1 pin
of the engine, so its static drop of 0.047% is a lower bound until the top
gives the points where its TopMetal2 straps feed those pins.

The top's layout T5 gave those points, 420 for VDD and 448 for VSS, and with
them the drop is 0.048% (0.572 mV), as recorded in Whole sign-off from a
clean checkout.
