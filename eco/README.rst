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
ECO's changes are patches in this folder, which make applies to a copy of the
sources in ``build/eco/src``.

Patches
-------

.. list-table::
   :header-rows: 1

   * - patch
     - file
     - change
   * - rtl_exchange.patch
     - ``rtl/engine/tdec_engine_control.sv``
     - the flag is set by ``address[1][0]``, not by its inverse
   * - model_exchange.patch
     - ``model/tdec_model_pkg.sv``
     - ``exchange`` is true for odd pi(j), and the decoder takes its flag from ``exchange`` in place of its own test
   * - model_exchange.patch
     - ``tb/tdec_model_tb.sv``
     - the flag is expected for odd pi(j), and encoder 2 is fed (B, A) of the odd couples
   * - specification_exchange.patch
     - ``doc/specification.rst``
     - the convention's sentence in Permutation

The RTL patch and the model patch are kept apart, so that each can be
applied without the other. The patch stage fails when a hunk needs an offset
or fuzz, or is found applied already, because the patches belong to the
released sources.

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
wiring. ``engine_edit.tcl`` finds the flag register
``u_control.exchange[2]`` and the address bit ``u_control.address[1][0]`` by
name, the gate between them by connectivity (a NOR2 in release 1.1, whose
other input is the inverted half-iteration bit), and the nearest spare
inverter whose input is still tied. The gate's address input is moved to the
spare's output, on a new net ``eco_exchange_odd``, and the spare's input
joins the address net, leaving its island's tie net. The wires of these
three nets are removed. Every other net keeps its released wiring:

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

The edit stage names what it changed in
``build/eco/tdec_engine/reports/eco_edit.txt`` and fails unless the ECO
configuration's ``[frozen]`` ``except`` names exactly those cells and nets.

Targets
-------

``eco/eco.mk`` is included by the Makefile. ``make signoff`` builds the
ECO after the release's own sign-off, signs off both ECO levels and runs
``eco-checks``.

=======================  =====================================================================
target                   what it does
=======================  =====================================================================
eco-sources              copies rtl, model, tb and the specification into ``build/eco/src``
                         and applies the patches (content stamp ``build/eco/src.stamp``)
eco-patch-stale          the patch stage on two broken copies, with a line added at the
                         head of the control file and with the patch already applied;
                         passes only if both fail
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
eco-engine-final         the edit, the held route and the final stage of the engine's ECO
eco-layout               the descriptions, the ECO engine's GDS and views, and the top's GDS
                         with the ECO's engines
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
ECO's two cells and three nets. Its goals are the ECO's plan: no cell added,
removed, moved or resized, at most three nets routed again. The top's
``[frozen]`` starts from release 1.1's top netlist, copied apart, and keeps
ports, netlist and clock tree. Its engine macro is the ECO's, with the ECO
engine's run for the check of levels.

The runs of the sources' targets are recorded in ECO sources of the
odd-index exchange.
