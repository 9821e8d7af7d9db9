Runs
====

One row for each run that decided something, failed ones too. Slacks are
at the slow corner (1.08 V, 125 C) with 0.3 ns of setup uncertainty and 5%
derates, with ideal clocks before the clock tree. Hold before the tree is
not judged: it is listed as the timer read it. Areas are standard cells
without fill, and the macros apart.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - U1
     - b58048d
     - ``tdec_recursion`` alone
     - placement
     - +0.569
     - 0
     - +0.285
     - not routed
     - not routed
     - 107,231
     - `Recursion unit alone <recursion_unit.rst>`_
   * - S1
     - b58048d, 689c244
     - both
     - synthesis
     - see record
     -
     -
     -
     -
     - 351,500 engine, 213,617 top (16 entries)
     - `First synthesis and table size <r01_first_synthesis.rst>`_
   * - P1
     - before b58048d
     - ``tdec_engine``
     - detailed placement
     - +0.647
     - 0
     - -0.61
     - not routed
     - not routed
     - 411,539 + 932,242 macros
     - `Placement of both levels <r02_placement.rst>`_
   * - P1
     - before 689c244
     - ``tdec``
     - detailed placement
     - -0.892
     - -3.608
     - -0.412
     - not routed
     - not routed
     - 265,421 (16 entries)
     - `Placement of both levels <r02_placement.rst>`_
   * - P2
     - 2df4160
     - ``tdec_engine``
     - detailed placement
     - +0.688
     - 0
     - -0.605
     - not routed
     - not routed
     - 409,428 + 932,242 macros
     - `Placement of both levels <r02_placement.rst>`_
   * - P2
     - 2df4160
     - ``tdec``
     - detailed placement
     - +0.571
     - 0
     - not judged
     - not routed
     - not routed
     - 220,411 (8 entries)
     - `Placement of both levels <r02_placement.rst>`_
   * - B1
     - before 99c90d1
     - ``tdec_engine``
     - routed, sign-off timing
     - +0.864
     - 0
     - +0.050
     - 0
     - not run
     - 422,020 + 932,242 macros
     - `Engine back end <r03_engine_backend.rst>`_
   * - B3
     - before 99c90d1
     - ``tdec_engine``
     - GDS, whole sign-off
     - see record
     - 0
     - see record
     - 0
     - 138 (NW.b1)
     - see record
     - `Engine back end <r03_engine_backend.rst>`_
   * - B4
     - 99c90d1
     - ``tdec_engine``
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.906
     - 0
     - +0.082
     - 0
     - 0
     - 426,910 + 932,242 macros
     - `Engine back end <r03_engine_backend.rst>`_, `Engine sign-off <r05_engine_signoff.rst>`_, rebuilt unchanged at 3aa0e86 in `Whole sign-off from a clean checkout <r07_clean_signoff.rst>`_
   * - T1
     - before d7f2a38
     - ``tdec``
     - routed, GDS
     - +0.645
     - 0
     - +0.119
     - 0
     - not run
     - see record
     - `Top back end <r04_top_backend.rst>`_
   * - T2
     - before d7f2a38
     - ``tdec``
     - routed, GDS
     - +0.837
     - 0
     - +0.108
     - 0
     - not run
     - see record
     - `Top back end <r04_top_backend.rst>`_
   * - T3
     - d7f2a38
     - ``tdec``
     - routed, GDS, sign-off timing and routing
     - +0.853
     - 0
     - +0.137
     - 0
     - 0 router markers
     - see record
     - `Top back end <r04_top_backend.rst>`_
   * - T4
     - d99cf33
     - ``tdec``
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.845
     - 0
     - +0.128
     - 0
     - 0
     - 234,872 + 4 engines, 2 memories
     - `Top sign-off <r06_top_signoff.rst>`_
   * - T5
     - 3aa0e86
     - ``tdec`` with ``tdec_engine`` (B4), from a clean checkout
     - GDS, whole sign-off of both levels, SIGNOFF PASS; flat timing and tree report
     - +0.855
     - 0
     - +0.140
     - 0
     - 0
     - 233,816 + 4 engines, 2 memories
     - `Whole sign-off from a clean checkout <r07_clean_signoff.rst>`_
   * - B5
     - 1cd09bc
     - ``tdec_engine``, rows filled with decap cells, drawn fill, from a clean checkout
     - filled GDS, whole sign-off with density, SIGNOFF PASS
     - +0.906
     - 0
     - +0.082
     - 0
     - 0
     - 426,910 + 932,242 macros
     - `Fill and density at both levels <r08_fill_signoff.rst>`_
   * - T6
     - 1cd09bc
     - ``tdec`` with ``tdec_engine`` (B5), output stage at the east end, mirrored straps, from a clean checkout
     - filled GDS, whole sign-off with density, SIGNOFF OPEN (locked outline aspect goal); flat timing, tree report, Liberty check
     - +0.727
     - 0
     - +0.106
     - 0
     - 0
     - 235,166 + 4 engines, 2 memories
     - `Fill and density at both levels <r08_fill_signoff.rst>`_
   * - B5, T6
     - 1a87bca
     - both levels, release 1.0, from a clean checkout
     - filled GDS, release runs: engine SIGNOFF PASS, top SIGNOFF FAIL on the locked outline aspect goal alone; own and routed checks, hand-off views
     - +0.906, +0.727
     - 0
     - +0.082, +0.106
     - 0
     - 0
     - as B5 and T6
     - `Release run from a clean checkout <r09_release_run.rst>`_
   * - B5, T6
     - 9cc5a24
     - both levels, rebuilt on a new machine with an empty build folder
     - filled GDS, whole sign-off of both levels (engine SIGNOFF PASS, top SIGNOFF OPEN on the locked outline aspect goal), every figure as at 1cd09bc; the stricter antenna deck and the kit's extra DRC rules on T6, no marker
     - +0.906, +0.727
     - 0
     - +0.082, +0.106
     - 0
     - 0
     - as B5 and T6
     - `Rebuild on a new machine, antennas and extra rules on T6 <r10_new_machine.rst>`_
   * - B5, T6
     - 4039a99
     - both levels, new scan budgets, extra DRC rules at the top, from a clean checkout
     - filled GDS, whole sign-off of both levels (engine SIGNOFF PASS, top SIGNOFF OPEN on the locked outline aspect goal), own, routed and GDS checks, hand-off views
     - 0 (latch borrow; +0.906 on flop paths), +0.727
     - 0
     - +0.082, +0.106
     - 0
     - 0
     - as B5 and T6
     - `Scan budgets, extra rules and antennas in a whole run <r11_scan_budgets.rst>`_
   * - B5, T6
     - 403117d
     - both levels, final stages timed against their sign-off, func mode
     - no build; the flow's timing session and six steps towards the sign-off's inputs
     - +0.713 flow, +0.906 sign-off (engine); +0.716, +0.727 (top)
     - 0
     - +0.111, +0.082 (engine); +0.108, +0.106 (top), fast corner
     - as B5 and T6
     - as B5 and T6
     - as B5 and T6
     - `Flow timing against sign-off on B5 and T6 <r12_correlation.rst>`_
   * - B6, T7
     - 29fb73f
     - both levels, on the sign-off's RC, scan shares in the engine's flow, scan_en timed in shift
     - GDS, filled; sign-off timing, power, routing and LVS (engine) with ``--record``
     - 0 at the engine's scan-input latches (flop paths +0.659); +0.733 (top)
     - 0
     - +0.100 (engine), +0.149 (top), fast corner
     - 0
     - not run here, see release 1.0.1
     - 437,924 (engine), 238,597 (top)
     - `Sign-off RC in the flow, scan shares and scan_en timed <r13_rc_corners.rst>`_
   * - B6, T7
     - 710454a
     - both levels, release run in a clean clone
     - filled GDS, whole sign-off under ``--release``, own and routed checks, hand-off
     - 0 at the engine's scan-input latches; +0.733 (top)
     - 0
     - +0.100 (engine), +0.149 (top), fast corner
     - 0
     - 0, density on, extra rules left out
     - 437,924 (engine), 238,597 (top)
     - `Release run of 710454a <r14_release_101.rst>`_
   * - B6, T7
     - 6f3e8f4
     - both levels, release run in a clean clone: release 1.0.1
     - filled GDS, whole sign-off under ``--release`` (SIGNOFF PASS at both levels), own, routed and GDS checks, hand-off
     - 0 at the engine's scan-input latches; +0.733 (top)
     - 0
     - +0.100 (engine), +0.149 (top), fast corner
     - 0
     - 0, density on, extra rules left out; extra rules run apart on the same GDS
     - 437,924 (engine), 238,597 (top)
     - `Release run of 6f3e8f4 (release 1.0.1) <r15_release_101.rst>`_
   * - E1
     - 124ecef
     - ``tdec_engine``, ECO copy with the odd-index exchange
     - synthesis; benches, convention check, sign-off design and bench of both levels
     - see record
     -
     -
     - not placed
     - not placed
     - 351,382 (engine)
     - `ECO sources of the odd-index exchange <r16_eco_sources.rst>`_
   * - B7, T8
     - 09ef5a1
     - both levels with spare cells, clean clone, stage folders copied from the working build
     - filled GDS, whole sign-off with ``--record`` (SIGNOFF PASS at both levels), own, routed and GDS checks
     - 0 at the engine's scan-input latches; +0.675 (top)
     - 0
     - +0.064 (engine), +0.142 (top), fast corner
     - 0
     - 0, density on, extra rules left out
     - 446,246 (engine), 244,793 (top)
     - `Spare cells and the metal-only ECO, whole sign-off with --record <r17_spares_eco.rst>`_
   * - E2
     - 09ef5a1
     - ECO of B7 (odd-index exchange on a spare inverter), top T8 with its engines
     - filled GDS, sign-off of both ECO levels with ``[frozen]`` (SIGNOFF PASS), ECO checks
     - 0 at the engine's scan-input latches; +0.675 (top)
     - 0
     - +0.064 (engine), +0.142 (top), fast corner
     - 0
     - 0, density on, extra rules left out
     - 446,246 (engine), 244,793 (top)
     - `Spare cells and the metal-only ECO, whole sign-off with --record <r17_spares_eco.rst>`_
   * - B7, T8
     - 99d8425
     - both levels with spare cells, release run in a clean clone: release 1.1
     - filled GDS, whole sign-off under ``--release`` (SIGNOFF PASS at both levels), own, routed and GDS checks, hand-off
     - 0 at the engine's scan-input latches; +0.675 (top)
     - 0
     - +0.064 (engine), +0.142 (top), fast corner
     - 0
     - 0, density on, extra rules left out; extra rules run apart on the same GDS
     - 446,246 (engine), 244,793 (top)
     - `Release run of 99d8425 (release 1.1) <r18_release_11.rst>`_
   * - E2
     - 99d8425
     - ECO of B7 (odd-index exchange on a spare inverter), top T8 with its engines, in the same release run
     - filled GDS, sign-off of both ECO levels with ``[frozen]`` under ``--release`` (SIGNOFF PASS), ECO checks
     - 0 at the engine's scan-input latches; +0.675 (top)
     - 0
     - +0.064 (engine), +0.142 (top), fast corner
     - 0
     - 0, density on, extra rules left out; extra rules run apart on the same GDS
     - 446,246 (engine), 244,793 (top)
     - `Release run of 99d8425 (release 1.1) <r18_release_11.rst>`_
   * - B7, T8
     - 99d8425 (sign-off folders of r18), 83ed517 (RTL runs)
     - both levels, power split by unit, register group and extrinsic stage, with enable counts of the workload runs
     - none built; r18's power check read again, RTL runs of both ``workload`` benches with seed 1
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - as r18
     - `Power of release 1.1 by unit and pipeline stage <r19_power_units.rst>`_
   * - gated engine, first layout
     - f961d69 (RTL of the layout), feb216a (RTL runs)
     - engine alone, power split by unit and extrinsic stage with every clock gate's open share; the top's power check counts its engines at 0 mW and is not split
     - none built; a power check alone on the layout read again, RTL runs of both ``workload`` benches with seed 1
     - not run
     - not run
     - not run
     - not read
     - not run
     - not read
     - `Power of the gated engine by unit and pipeline stage <r20_power_units_12.rst>`_
   * - T8 with the chain resized
     - d58e5a6
     - ``tdec`` on B7's views, stage folders copied from the working build
     - spine tap stage and final stage, unfilled and filled GDS, routed checks; no sign-off
     - +0.634 (top, final stage)
     - 0
     - +0.120 (top, final stage), fast corner; +0.046 flat
     - not reported by the incremental route
     - 0 router markers on the chain's two nets, no other net's wiring changed
     - 244,801 (top)
     - `Spine tap stage on T8 <r21_spine_tap.rst>`_
   * - E2
     - 36f9ed2, 6297ede
     - ECO of B7 made again with the derived patches, the edit by function and the written except list, top T8 with its engines
     - filled GDS byte for byte as in r18; ECO engine SIGNOFF PASS, ECO top every check but drc and lvs passed in two partial runs; ECO source, edit and frozen checks
     - 0 at the engine's scan-input latches; +0.675 (top)
     - 0
     - +0.064 (engine), +0.142 (top), fast corner
     - 0
     - 0 (engine), not run (top)
     - 446,246 (engine), 244,793 (top)
     - `ECO derived from the release's files <r22_eco_derive.rst>`_
   * - B8, T9
     - f993583 (sign-off), 996c2dc
     - both levels on the gated RTL of c6c0083, with the spine tap stage; engine and top sign-off with ``--record``
     - engine SIGNOFF PASS; top failed ``gatesim`` (20 of 24 items, engine 0's first burst with random power-up values); not kept
     - 0 at the engine's scan-input latches
     - 0
     - +0.0585 (engine), fast corner
     - 0
     - 0
     - 450,035 (engine)
     - `Recorded sign-off of release 1.2's layouts <r23_release_12_record.rst>`_
   * - B9, T10
     - 147573a (engine), 702fc42 (top)
     - both levels on the RTL of 9bd35a8, with the spine tap stage's near-chain search; sign-off with ``--record``
     - engine and top SIGNOFF PASS, own checks 18, routed checks 12, GDS checks 3; the ECO edit first failed to route, and with 9c2d05e both ECO levels SIGNOFF PASS
     - 0 at the engine's scan-input latches; +0.682 (top)
     - 0
     - +0.091 (engine), +0.148 (top), fast corner
     - 0
     - 0
     - 449,327 (engine), 245,323 (top)
     - `Recorded sign-off of release 1.2's layouts <r23_release_12_record.rst>`_
   * - B9, T11
     - 6219da2 (RTL of 58caeeb)
     - both levels from an empty build folder; the top on the depuncturer's mended entry check, the engine as B9; sign-off with ``--record``
     - engine and top SIGNOFF PASS, own checks 18, routed checks 12, GDS checks 3; both ECO levels SIGNOFF PASS, ECO checks 10
     - 0 at the engine's scan-input latches; +0.747 (top)
     - 0
     - +0.091 (engine), +0.128 (top), fast corner
     - 0
     - 0
     - 449,327 (engine), 246,163 (top)
     - `Top layout T11 <r24_top_t11.rst>`_
