ECO sources of the odd-index exchange
=====================================

The ECO derivative exchanges A and B in the couples of odd natural index
(Odd-index exchange ECO). Every target of ``eco/eco.mk`` ran at commit
124ecef on an empty ``build/eco``, with ``THREADS=4`` and the simulator on
two threads. The Makefile does not include ``eco/eco.mk`` yet, so each ran
as ``make -f Makefile -f eco/eco.mk TARGET``. The sign-off's design and bench
checks then ran on both draft configurations with ``-j 4``. No layout step,
equivalence check or other sign-off check was run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time (s)
   * - eco-sources
     - three patches applied, no offset or fuzz
     - 0.3
   * - eco-patch-stale
     - both broken copies refused
     - 0.2
   * - eco-designs
     - 17 RTL files (engine), 26 (top), from the copy
     - 0.7
   * - eco-model-test
     - BENCH PASS, 45,162 checks
     - 1.8
   * - eco-engine-bench
     - 10 of 10 runs pass
     - 7.7
   * - eco-top-bench
     - 12 of 12 runs pass
     - 15.0
   * - eco-convention-check
     - the bench fails in 10 of 10 runs, both ways
     - 11.9
   * - eco-engine-synth
     - 25,076 cells
     - 6.8
   * - sign-off of ``tdec_engine_eco``, ``--only design,bench``
     - design 14 of 14, bench 13 of 13, SIGNOFF PARTIAL
     - 34
   * - sign-off of ``tdec_eco``, ``--only design,bench``
     - design 14 of 14, bench 16 of 16, SIGNOFF PARTIAL
     - 233

The ECO's benches give the figures of the release: 35,527 cycles for a burst
and 33,482 from the last couple to the first byte at the engine, 24.69 Mb/s
(22.66 from the first input beat) in 112,796 cycles at the top. The change
moves no cycle.

The stale copies were refused with these lines from the patch tool::

    Hunk #1 succeeded at 210 (offset 1 line).
    Reversed (or previously applied) patch detected!  Skipping patch.

The first failing line of the workload run in each direction of the
convention check::

    eco-model-released-rtl workload 1: fails, ERROR cycle 34542: burst 0 (N 1024, rate 1/3) byte 2 couple 10 expected AB=00 got AB=11 (byte 63, got 6e)
    eco-rtl-released-model workload 1: fails, ERROR cycle 34538: burst 0 (N 1024, rate 1/3) byte 1 couple 5 expected AB=00 got AB=11 (byte 03, got 33)

Two further pairs were run by hand at the same commit, not through a target.
The model's self-test with model and self-test of different conventions
missed 2,802 of 45,162 checks each way, all of them exchange flags and
encoder 2. The top bench's workload run with model and RTL of different
conventions ended in BENCH FAIL each way.

Synthesis
---------

The released engine was synthesized again in the same build folder at the
same commit (``make engine-synth``), for the comparison. Slacks are the
synthesis estimate with ideal clocks, before any repair. Areas leave out the
four memories (932,242 um2).

=================================  ===============  ==========
figure                             released engine  ECO engine
=================================  ===============  ==========
cells                              25,073           25,076
registers                          2,591            2,591
standard-cell area (um2)           351,524          351,382
WNS (ns)                           -1.521           -1.464
TNS (ns)                           -570.16          -577.07
=================================  ===============  ==========

A one-gate change moves cells all over the netlist in a new synthesis (the
``inv_1`` count goes from 2,426 to 2,378), so this netlist is no layout for the
ECO. It serves as the sign-off's synthesis netlist of the ECO engine, against
which the rewired layout is to be proved equal.

Not run and open
----------------

* The layout of the ECO, its equivalence, gate simulation, coverage and
  mutants were not run. Coverage and mutants on the patched RTL are still to
  be run once the configurations are complete.
* The drafts include the released limits files. The lock check was not run,
  and whether it asks for limits files named after ``tdec_engine_eco`` and
  ``tdec_eco`` is open.
* The top's check of levels reads the engine's passing run. The ECO engine's
  run has its own name, so the top's engine macro will need that run's report.
* The convention is still not checked against the DVB-RCS2 lower-layers
  standard (Dehradun-TDEC specification, Open items). The ECO provides the
  other choice and does not settle which one is right.
