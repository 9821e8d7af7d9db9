Flow timing against sign-off on B5 and T6
=========================================

The engine's record puts its worst setup path in the flow on the recursion
loop and in the sign-off on the extrinsic memory's read, about 0.2 ns apart.
To find out why, ``make correlation`` (commit 403117d) timed the final
layouts B5 and T6 with the router once as the flow's final stage does and
then with one input of the sign-off after another, and matched the ten worst
setup paths at the slow corner and the ten worst hold paths at the fast
corner of each timer by startpoint and endpoint. The tables are in
`Flow timing against sign-off <../doc/generated/correlation.rst>`_. It
read the kept final stages of B5 and T6 and the sign-off output kept with
them. Both levels took 19 s on 4 threads.

The engine's sign-off output that was kept had read the engine constraints
of dd8fc72, with 25% port budgets on the scan ports, so it predates
ff1135f. It timed the same layout (equal DEF digest). The run was pointed at
that version of the constraints with ``ENGINE_SIGNOFF_SDC``, because the
target refuses constraints that the sign-off did not read. The top's output
read the committed constraints.

Both timers of the top read the same engine views, the Liberty files that
the engine flow wrote from its final stage (equal digests).

Findings
--------

=====================================  ==========  ==========  ======================================
path                                   flow (ns)   sign-off    main causes (ps)
=====================================  ==========  ==========  ======================================
engine, recursion loop, setup          +0.713      +1.081      library +375, extractor +120,
                                                               RC corner -130
engine, extrinsic memory read, setup   +0.896      +0.906      within 16 ps
engine, forward memory input, hold     +0.111      +0.082      RC corner -42, library +23, vias -12
top, engine scan output to port        +0.716      +0.954      timer +157, library +78
top, staging memory read, setup        +0.762      +0.727      RC corner -52, library +12, extractor +8
top, staging memory input, hold        +0.134      +0.106      RC corner -30, library +10, extractor -8
=====================================  ==========  ==========  ======================================

* Library. The sign-off reads the platform's copy of the cell library
  (revision 0.1.3), the flow the kit's own (revision 0.1.4). Their tables
  differ for ``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``o21ai_1``,
  ``nand4_1``, ``nor4_2`` and some flops, which the recursion loop is full
  of. With the sign-off's library its data arrival falls from 9.705 to
  9.324 ns. This is why the two timers rank the engine's paths differently.
  The 1024x64 memory's view that the sign-off reads differs from the kit's
  only in how one capacitance limit is written.
* RC corner. The flow times its one nominal extraction at both corners.
  The sign-off's capacitance of 1.12 at slow takes 99 to 138 ps off the
  recursion loop and 35 to 52 ps off the top's memory reads, and its 0.88
  at fast takes 8 to 42 ps off the hold of memory inputs.
* Extractor. At nominal capacitance and equal via resistance, the
  sign-off's extraction gives the recursion loop 89 to 128 ps more slack
  than the router's, and changes the other paths by at most 15 ps.
* Vias. The cut resistances of the technology LEF (20 ohm for Via1 to Via4,
  4 and 2.2 ohm for the top vias) in place of the database's 2, 0.4 and
  0.22 ohm move a path by -15 to +21 ps.
* Derates, uncertainty and constraints. Both timers hold the same derates
  (5% early and late on cells and nets) and uncertainties (0.3 ns setup,
  0.05 ns hold). The sign-off ties ``scan_en`` low, and the port delays
  have equal values but other reference pins. None of this moved a listed
  path by more than 3 ps.
* Timer. On the top's scan outputs the sign-off counts the output delay
  from the late clock arrival at its reference pin
  (``u_dispatcher.engine_in_data[96]$_DFFE_PP_/CLK``, 2.397 ns) and gives
  no reconvergence credit. The router counts from the early arrival
  (2.169 ns) and credits 0.071 ns, so it is 0.157 ns stricter. OpenSTA
  timed that path with the sign-off's libraries, SPEF and constraints as
  read at +0.9543 ns, which equals the sign-off's +0.954. On every other
  path the router with all of the sign-off's inputs is within 14 ps of the
  sign-off.
* Clock arrivals. The launch and capture clocks of each path come later in
  the sign-off, by 18 to 60 ps and 1 to 108 ps, mostly through the library
  and the RC corner. On the recursion loop the capture clock gains 30 ps
  more than the launch clock.

The flow is kinder than the sign-off on the hold of memory inputs at both
levels (by up to 29 ps at the engine and 31 ps at the top) and on the top's
staging memory reads (by up to 35 ps), in each case because it leaves out
the RC corners. It is stricter by about 0.37 ns on the recursion loop,
through the newer library, and by 0.24 ns on the top's scan outputs.

Flow fixes
----------

None of these was made here, because the flow files stay as they are.

* RC corners. Extract or scale each corner as the sign-off does, with the
  capacitance at 1.12 for slow and 0.88 for fast, and read one SPEF for
  each corner with ``read_spef -corner``. The change in progress that
  writes ``11_final.slow.spef`` and ``11_final.fast.spef`` does that, and
  ``ENGINE_SPEF_slow``, ``ENGINE_SPEF_fast``, ``TOP_SPEF_slow`` and
  ``TOP_SPEF_fast`` point the target at them.
* Vias. Before ``extract_parasitics`` in both final stages, set each cut
  layer's resistance from the technology LEF (Via1 to Via4 20 ohm, TopVia1
  4, TopVia2 2.2) after the platform's wire settings are sourced, as the
  via step of the correlation does. Worth up to 21 ps here.
* Library. Either the flow reads the platform's copy of the cell library
  for the slow and fast corners (``CELL_LIB_slow`` and ``CELL_LIB_fast`` of
  the flow settings), which would rebuild both levels, or it keeps the
  kit's newer tables and stays up to 0.39 ns stricter than the sign-off.
  Which library is right is a question for the kit, not for this run.

Not checked
-----------

* The sign-off's reports give full paths for five paths of each group. For
  the other listed paths the sign-off's slack comes from its list of
  endpoint slacks, and their arrival, required time and clock figures are
  the router's with every input of the sign-off (marked * in the tables).
* Each step is taken on top of the ones before it, so a step's figure
  holds what it shares with the steps after it.
* The via step re-extracts with the router. A re-extraction of the final
  database with its own via resistances differed from the flow's SPEF in
  220 of its lines, at a few nets with the router's patches. Its effect on
  timing was not measured.
* Shift mode was not correlated, and the target does not run in CI.
* The engine was not correlated against a sign-off output with the
  committed constraints, whose 55% scan input budget makes the lockup
  latches borrow.

A garbled line in a copy of the engine's setup report stopped the run, as
``make correlation-bad`` shows::

    PASS correlation-bad: the run failed as it must, with: FAIL: .../setup.rpt:35: cannot read '    4.6177   data arival time'

A missing sign-off folder stopped it with ``FAIL: missing input .../report.json``,
and a copy whose endpoint list named another endpoint with ``... is not the
endpoint's slack in sta.tsv``.
