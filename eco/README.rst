Odd-index exchange ECO
======================

The ECO derivative of Dehradun-TDEC exchanges A and B in the couples of odd
natural index, where the releases exchange them in the couples of even
index (Dehradun-TDEC specification, Permutation). In the engine this is one
gate: the exchange flag of a step of code 2 is set when pi(j) is odd, so the
tag pipeline takes bit 0 of the step's address in place of its inverse. The
change is made in metal alone, on a spare inverter of release 1.1's engine
(Dehradun-TDEC specification, Spare cells).

The frozen tree is not touched, and make still rebuilds the release. The
ECO's source changes are edits in ``edits.toml``, from which make writes
patches on the released files and applies them to a copy of the sources in
``build/eco/src``.

Edits and patches
-----------------

Each edit names a file, a text that finds exactly one line of it (the exchange
line of the control file holds ``exchange <= {exchange[3:2],``), the released
text on that line and the ECO's text in its place.

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - change
   * - rtl_exchange
     - ``rtl/engine/tdec_engine_control.sv``
     - the flag is set by ``address[1][0]``, not by its inverse
   * - model_exchange
     - ``model/tdec_model_pkg.sv``
     - ``exchange`` is true for odd pi(j), and the decoder takes its flag from ``exchange`` in place of its own test
   * - model_exchange
     - ``tb/tdec_model_tb.sv``
     - the flag is expected for odd pi(j), and encoder 2 is fed (B, A) of the odd couples
   * - specification_exchange
     - ``doc/specification.rst``
     - the convention's sentence in Permutation

The sources stage (``derive_patches.py``) reads the released files and
writes the three patches into ``build/eco/patches`` at every build, so they
follow a release that edits its files anywhere else. The derivation fails when
an edit's line is missing or found on more than one line, when the line reads
as patched already, or when it no longer holds the released text exactly once.
The patches are then applied to the copy with no offset and no fuzz, and the
stage fails if patch reports either. The RTL patch and the model patch are
kept apart, so that each can be applied without the other. The model and the
benches in the copy are patched, and the locked files themselves never are.

Where the convention stands
---------------------------

We searched ``rtl``, ``model``, ``tb``, ``tests`` and ``doc`` for every place
that states the convention or depends on it:

* RTL: the tag pipeline of ``tdec_engine_control`` sets the flag (patched).
  ``tdec_branch_metric`` and ``tdec_extrinsic`` only act on the flag that it
  sets. ``tdec_step_address`` and the depuncturer's staging writes follow
  the permutation alone, so they need no change.
* Model: function ``exchange``, which the encoder calls, and the decoder's
  flag, which tested ``addr % 2 == 0`` itself (both patched).
* Model self-test: the exchange flag check of the waveform test and the
  input of encoder 2 in the encoder test (patched). The check that pi(j) is
  even exactly when j is odd is a property of the permutation and stays.
* Engine and top testbenches: neither states the convention. They compare
  the RTL with the model. The own checks' benches in ``tests`` do not
  decode.
* Specification: the sentence in Permutation (patched). Branch metrics,
  Half-iteration and Extrinsic unit use the exchange flag without its rule.
  The open item on the convention stays.
* The README, the integration notes (Open items), the release list and the
  verification notes (Model self-test) describe the release or name the
  convention without its rule, and are not patched.

Layout
------

The ECO starts from the release's final engine database and changes only
wiring. ``engine_edit.tcl`` finds the gate by its function, not by its name:

* The flag register ``u_control.exchange[2]``, the address bit
  ``u_control.address[1][0]`` and the code bit ``u_control.half_iteration[0]``
  (``second_code``) are found by name.
* From the flag's D pin back, the gate is the nearest cell whose cone holds
  the address and code registers alone, which reads the address on exactly one
  pin, and whose Liberty function sets the flag for the second code and an
  even address. Buffers and inverters that repair added on either input are
  looked through. In release 1.1 this is ``_44615_``, a NOR2 whose other input
  is the inverted code bit.
* The edit is accepted only if, with that pin inverted, the gate sets the
  flag for the second code and an odd address, and the D pin reads on every
  leaf of its cone as it did with the address bit inverted. A second path
  from the address to the flag fails here.
* The spare is the nearest spare inverter whose input is still tied and whose
  output is free.

The gate's address input is moved to the spare's output, on a new net
``eco_exchange_odd``, and the spare's input joins the address net, leaving its
island's tie net. The wires of these three nets are removed. The edit
compares every cell's master, place and orientation before and after, and
writes the report ``build/eco/tdec_engine/reports/eco_edit.txt``:

==============  ===============================================================
line            holds
==============  ===============================================================
flag register   the register and the leaves of its D pin's cone
gate            the gate, its cell and its Liberty function
address bit     the gate's address pin and its net
code bit        the gate's other pins and their nets
spare           the spare inverter and its distance from the gate
tie net         the spare's released input net
new net         the net from the spare to the gate
cells changed   every cell whose pins changed
cells added     the count of cells added, and the same for removed, moved and resized
nets rerouted   every net whose wires were removed
==============  ===============================================================

Every other net keeps its released wiring:

* ``hold_nets.py`` writes a scratch DEF in which every other net is special
  wiring (rectangles and vias), which the router neither routes nor moves.
* ``engine_route.tcl`` routes the three nets in that scratch session.
* ``splice_nets.py`` takes only their wiring into the edited DEF.
* ``engine_splice.tcl`` reads the result as the ECO's routed database, sets
  ``dont_touch`` again on the spares and tie nets (a DEF does not carry it)
  and checks the routing rules and antennas on the whole layout. The
  engine's own final stage (``flow/engine/finish.tcl``) then writes, extracts
  and times it.

The GDS and fill stages are the engine's own. Fill on Activ and GatPoly
keeps to the cells only, so it comes out as released, and the metal fill
differs only in the windows around the rerouted nets. The top's database is
copied unchanged from the release and merged again with the ECO's engine
GDS. The ECO changes no layer below Metal1 at either level, which
``eco-gds-layers`` checks.

The frozen stage (``eco_except.py``) writes
``build/eco/tdec_engine/eco_frozen.toml`` from the report. It holds the
``[frozen]`` ``except`` list (the changed cells, then the rerouted nets), its
reason and the goals on the five frozen figures, each bounded by the
report's count. The engine's ECO configuration includes that file and holds
none of these itself. The stage then checks that the configuration with its
includes has exactly the report's list, reason and goals and that the written
file is current, and that the top's ECO configuration lists no ``except`` and
bounds cells added, removed and resized at 0, since the top takes the engine
as a macro.

Targets
-------

``eco/eco.mk`` is included by the Makefile. ``make signoff`` builds the
ECO after the release's own sign-off, signs off both ECO levels and runs
``eco-checks``.

=======================  =====================================================================
target                   what it does
=======================  =====================================================================
eco-sources              copies rtl, model, tb and the specification into ``build/eco/src``,
                         writes the patches from the edits and applies them (content stamp
                         ``build/eco/src.stamp``)
eco-patch-stale          the derivation on copies whose exchange line is missing, doubled,
                         patched or changed, and the release's patches on a copy with a line
                         added at the head of the control file; passes only if all five fail
eco-patch-moved          the derivation on a copy with three lines added above the exchange
                         line gives the ECO's control file with the same lines; its bad input
                         adds a second exchange line among them
eco-designs              ``build/eco/designs/tdec_engine.json`` and ``build/eco/design.json``,
                         with RTL, bench, model and specification from the copy
eco-model-test           the model's self-test on the copy
eco-engine-bench         ``ENGINE_BENCH_RUNS`` on the copy
eco-top-bench            ``TOP_BENCH_RUNS`` on the copy
eco-bench                the three above
eco-convention-check     the engine bench with the patched model and the released RTL, and
                         with the released model and the patched RTL; passes only if the
                         bench fails in both, with a verdict in every run
eco-engine-synth         synthesis of the patched engine with the settings of the engine's
                         own synthesis stage, into ``build/eco/tdec_engine/synth``
eco-engine-edit          the edit and its report
eco-engine-frozen        ``eco_frozen.toml`` from the report, and both configurations checked
eco-engine-final         the edit, the held route and the final stage of the engine's ECO
eco-layout               the descriptions, the frozen file, the ECO engine's GDS and views,
                         and the top's GDS with the ECO's engines
eco-edit-bad             the edit on a copy of the released engine whose flag gate is a NAND2;
                         passes only if no gate is found
eco-frozen-check         the frozen stage's checks again, with four bad inputs: an except list
                         in the engine's configuration, the written file not included, the
                         report with another spare, and an except list at the top
eco-record-check         the ECO levels' rows in ``runs/signoff.csv`` keep the release's
                         areas, outline, period and figure list while the report lists no
                         cell added, removed or resized; its bad input has a larger cell area
eco-engine-equivalence   the ECO's final netlist against the patched RTL
eco-gds-layers           every layer below Metal1 of both levels against the release's GDS
eco-routed-checks        flat timing, the tree report and the Liberty check on the top with
                         the ECO's engines, into ``build/eco/checks``
eco-tree-compare         engine taps and sinks within 2 ps of the release's tree report;
                         eco-tree-compare-bad shows it fails on a tap 3 ps later
eco-checks               all of the ECO's own checks
=======================  =====================================================================

Sign-off
--------

``signoff/tdec_engine_eco.toml`` and ``signoff/tdec_eco.toml`` carry the
released limits and the ECO's design descriptions, with the patched RTL,
bench and model. The engine's equivalence reference is the patched engine's
synthesis. Its ``[frozen]`` table starts from release 1.1's final engine DEF,
copied apart by the edit stage, and keeps the netlist, clock tree, placement,
base layers, ports, pins, outline and every metal and via layer, except the
cells and nets of the edit's report. Its goals come from the same report:
in release 1.1 no cell added, removed, moved or resized, and at most three
nets routed again. The sign-off cannot read the engine's configuration before
``make eco-engine-frozen`` has written the included file. The top's
``[frozen]`` starts from release 1.1's top netlist, copied apart, and keeps
ports, netlist and clock tree. Its engine macro is the ECO's, with the ECO
engine's run for the check of levels.

The runs of the sources' targets are recorded in ECO sources of the
odd-index exchange.
