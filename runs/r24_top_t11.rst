Top layout T11: the depuncturer's multiple-of-15 rule
=====================================================

The locked top testbench's ``errors`` run gained an entry whose N is a
multiple of 15 (entry 6: N = 60, P 7, offsets 8, 48 and 16, p 1, CRC mode
0), which the specification's Waveform table makes an unknown waveform. On
the RTL of release 1.2's layouts the run failed::

    [30580.5 ns] ERROR burst 10 (tag 6ca3, entry 6): status word 10006ca3, expected a drop
      with one of the errors 001 (error 1 gives 08006ca3)
    [59685.1 ns] ERROR burst 17 (tag 73ed, entry 6): status word 100073ed, expected a drop
      with one of the errors 001 (error 1 gives 080073ed)
    top errors: FAIL

The depuncturer's ``entry_valid`` tested the multiple of 4, the range of N,
p and the CRC mode, and not the multiple of 15 (design review W1). Commit
58caeeb adds ``fill_n % 15 != 0`` to it; with that, all 24 runs of ``make
bench`` pass, and the failing run above passes. The engine's RTL is
unchanged. The top was therefore laid out again (T11) on the same engine
layout (B9), not mended by a metal ECO on T10: the check of a multiple of 15
on N's eleven bits takes a few dozen gates by estimate, more than one of the
top's spare islands (16 cells) holds, and the top flow rebuilds in about 14
minutes. No ECO script or patch
was made for this change.

The run
-------

The build folder was empty (a new machine), so every stage ran from the
committed files. At commit 6219da2 (the RTL of 58caeeb and document changes
alone since), on 4 layout threads: the engine to its filled GDS and views
in 531 s, the top in 809 s (736 s of it the fill), then ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12``.

The engine's stages came out as B9: its sign-off gave every figure of
r23's row (``power_mw=51.161``, ``hold_slack_ns=0.091378``,
``synth_cells=25013``), and ``--record`` left its rows in runs/signoff.csv
unchanged.

On T11 the spine tap stage kept one cell of the chain and moved the spine
within the limit at both corners::

    slow   spine from the engines           -0.0408    0.0051
    fast   spine from the engines           -0.0162   -0.0025
    chain before: sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
    chain after: sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1

Verdicts
--------

::

    figures: bench_burst_cycles=35527 bench_decode_cycles=33482 synth_cells=25013 ...
      cell_area_um2=4.4933e+05 wire_length_um=1.3138e+06 power_mw=51.161 period_ns=9.615
      setup_slack_ns=0 hold_slack_ns=0.091378 ...
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 799 s
    PASS  power        4 of 4 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 2553 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_throughput_mbps=24.69 bench_end_to_end_mbps=22.66 bench_cycles=1.128e+05
      synth_cells=9360 ... cell_area_um2=2.4616e+05 wire_length_um=9.5274e+05 power_mw=214.93
      period_ns=9.615 setup_slack_ns=0.74703 hold_slack_ns=0.12787 ... outline_aspect=0.98222
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 18 passed, 0 failed
    routed checks: 12 passed, 0 failed
    GDS checks: 3 passed, 0 failed
    PASS  frozen       22 of 22 items passed, 133 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... cell_area_um2=4.4933e+05 wire_length_um=1.314e+06 power_mw=51.096 ...
      setup_slack_ns=0 hold_slack_ns=0.091369 ...
    SIGNOFF PASS tdec_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed, 10 s
    PASS  drc          3 of 3 items passed, 2741 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=9360 ... power_mw=214.68 period_ns=9.615 setup_slack_ns=0.74703
      hold_slack_ns=0.12787 ...
    SIGNOFF PASS tdec_eco: 31 passed; not applicable: rebuilt, faults, record
    ECO checks: 10 passed, 0 failed
    rc=0 (make signoff, 193.6 minutes)

The ECO derivative's edit on B9 came out as in r23 (its report: ``spare:
spare26_inv_0 (sg13g2_inv_1), 92.3 um from _44541_``): the same spare
inverter and flag gate, three nets rerouted, no cell added, removed, moved or
resized, and the ECO engine's figures and record rows as before. The ECO
top is T11 with the ECO engines; its ``[frozen]`` table (ports, netlist
and clock tree against T11) passed, and the ECO's checks compared the ECO
assembly's engine taps and sinks with T11's tree report within 0.002 ns.

The top's surviving mutants are the four of release 1.1 and T10 (the
collector's CRC mode compare, the engine link's ``header_first`` reset, the
staging buffer's dispatch read, and the AHB slave's ``write_valid`` reset,
in control); the new compare added none.

T11 against T10
---------------

T10's figures are those of r23 at commit 702fc42. Hold-buffer shares are
the own check's, which counts every delay cell; r23 gave the final stage's
count, which names only hold repair's cells (B9: 2.53% there, 2.77% in the
own check).

======================================  ================  ================
figure                                  T10, r23          T11, r24
======================================  ================  ================
top cells at synthesis                  9,334             9,360
top cell area (sign-off)                245,323 um2       246,163 um2
top wire length                         959,471 um        952,737 um
top power                               215.138 mW        214.927 mW
top's own cells, in the power split     10.494 mW         10.283 mW
top setup, hold (sign-off)              +0.682, +0.148    +0.747, +0.128
                                        ns                ns
top hold buffers (own check)            not read          3.28%
flat timing: setup slow, fast           not read          +0.565, +1.460
                                                          ns
flat timing: hold slow, fast            +0.315, +0.077    +0.315, +0.077
                                        ns                ns
flat timing: insertion, skew at slow    2.766, 0.159 ns   2.792, 0.176 ns
flat timing: skew at fast               0.053 ns          0.072 ns
spine mean from the engines             -4 ps, +1 ps      +5 ps, -3 ps
                                        (slow, fast)      (slow, fast)
engine taps, slow and fast (tree        0.002, 0.001 ns   0.012, 0.004 ns
report)
top spares                              512, check        512, check
                                        passed            passed
======================================  ================  ================

The top's power check counts each engine at the 51.161 mW of its own run,
so the engines' 204.644 mW are the same in both; the top's own cells take
0.21 mW less on T11. ``make engine-power-in-top`` on B9 with the top's
workload gave the engines 45.152, 45.480, 45.608 and 45.273 mW, as in r23,
so the top at its own workload takes 191.80 mW (r23: 192.01 mW). The split
is in Power split, written by ``make power-split POWER_IN_TOP=1`` from this
run's folders.

.. image:: pictures/tdec_routed_t11.png
   :width: 60%

runs/pictures/tdec_routed_t11.png is T11's final DEF (``make
top-picture-final``).

What was not run
----------------

- A release run from a clean checkout, and hand-off views of B9 and T11.
  Release 1.1 (T8) and every top before 58caeeb take an entry whose N is a
  multiple of 15 as valid.
- The port budget, correlation and fill bound tables were not made again;
  they still name B7 and T8.
