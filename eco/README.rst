Odd-index exchange ECO
======================

The ECO derivative of Dehradun-TDEC exchanges A and B in the couples of odd
natural index, where release 1.0.1 exchanges them in the couples of even
index (Dehradun-TDEC specification, Permutation). In the engine this is one
gate: the exchange flag of a step of code 2 is set when pi(j) is odd, so the
tag pipeline takes bit 0 of the step's address in place of its inverse. The
change is to be made in metal alone, with spare cells of the released layout.

The frozen tree is not touched, and make still rebuilds release 1.0.1. The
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
* The README, the integration notes (Open items), the release list
  (Release 1.0.1, What stays open) and the verification notes (Model
  self-test) describe release 1.0.1 or name the convention without its
  rule, and are not patched.

Targets
-------

``eco/eco.mk`` is to be included by the Makefile after its other includes
(``include eco/eco.mk``). Until then ``make -f Makefile -f eco/eco.mk
TARGET`` runs the same targets.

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
=======================  =====================================================================

Sign-off
--------

``signoff/tdec_engine_eco.toml`` and ``signoff/tdec_eco.toml`` are drafts for
the function checks. They are the released configurations with the ECO's
design descriptions. The routed files, the frozen layout, the ECO engine's
views and the feed points are comments that say what is still to be filled
in, once the ECO's layout exists. The engine's synthesis netlist is the
patched engine's. Run ``make eco-designs`` before the sign-off.

The runs of these targets are recorded in ECO sources of the odd-index
exchange.
