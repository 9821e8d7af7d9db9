Dehradun-TDEC design review
===========================

The plan was reviewed twice before the RTL by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a failing case. The table keeps every fault that held, its severity, the fix
now in the specification and the test or run that covers it. Bench runs are
named as ``engine:NAME`` for the engine testbench and ``top:NAME`` for the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With full-scale LLRs and saturated extrinsics, branch metrics span 319
       and compared state metrics differ by up to 957. A 10-bit modulo
       compare (window 512) keeps the wrong survivor and flips decisions on
       clean bursts.
     - Recursion in 11-bit modulo. Backward metrics are normalized and
       clamped to 8 bits like the stored forward metrics, so tree sums span
       at most 829 and fit 11 bits.
     - ``engine:fullscale`` (noiseless full-scale bursts, all-zero and random
       data), with the model's check that every compared pair differs by
       less than 1,024 and matches an unbounded-integer recursion.
   * - R2
     - high
     - The 8-bit engine link has no last flag and the order queue had no N,
       so the collector cannot tell a 56-couple burst from a pause, and a
       236-couple burst ends in a partial word.
     - Each order-queue entry carries N. The collector counts N/4 bytes, pads
       the last word and puts the byte count in the status word.
     - ``top:order`` (1,024-, 56- and 236-couple bursts interleaved, two on
       one engine).
   * - R3
     - medium
     - A four-entry order queue cannot hold the five bursts outstanding in
       steady state, so the dispatcher stalls until a status word leaves and
       throughput falls to 23.9 Mb/s.
     - Eight entries, two for each engine. The dispatcher never pushes into
       a full queue.
     - ``top:workload`` with the RTL's assertion against a push into a full
       queue. The gap between an output pass and the next load is not
       visible at the top's ports and is not printed.
   * - R4
     - medium
     - Counted from the first input beat, three bursts per engine give only
       22.6 Mb/s, because staging takes two writes per couple and the
       engines start one after another.
     - The throughput figure is a steady-state one over the bursts that end
       after the first round of four. The end-to-end figure is printed too.
     - ``top:workload`` printing ``throughput_mbps`` and
       ``end_to_end_mbps``.
   * - R5
     - medium
     - Lowest-numbered-idle dispatch puts the fourth of the bursts 1,024, 56,
       1,024 and 1,024 into engine 1, which waits to output its short burst,
       while engine 3 is idle. It finishes about 29,000 cycles late.
     - A fully idle engine is preferred. An engine with only its output pass
       left is taken when none is idle.
     - ``top:dispatch``, checking the engine field of the fourth status word
       and its time.
   * - R6
     - medium
     - A waveform entry spans three AHB words, so a descriptor between two
       writes fetches the new N and P with the old offsets.
     - Holding registers and a commit write that copies the whole entry in
       one ``hclk`` cycle.
     - ``top:table_rewrite``, with a descriptor in every gap of a word-by-word
       rewrite.
   * - R7
     - high
     - A reset of one domain clears handshake data while the other domain
       samples it, giving a burst N = 0 or a mixed AHB read.
     - Resets clear the toggles but not the holding registers. Each reset is
       synchronized into the other domain, and a transfer in flight is
       abandoned with a defined result.
     - ``top:reset_fetch`` and ``top:reset_snapshot`` (each reset in every
       cycle of a fetch and of a snapshot), ``top:resets``.
   * - R8
     - high
     - A two-flop synchronizer on ``hresetn`` holds the slave in reset for
       the fabric's first transfer after release, which an AHB-Lite slave
       cannot refuse.
     - The slave and the table are reset by ``hresetn`` directly, with
       recovery and removal timed against ``hclk``.
     - ``top:first_access`` on the RTL and, at sign-off, on the netlists.
   * - R9
     - high
     - Turned by 90 degrees, the LLR and extrinsic memories' Metal4 supply
       stripes run parallel to the engine's Metal5 straps, so 8 of 16
       engine macros have no supply.
     - No memory is turned. The LLR and extrinsic memories lie along the
       port edge and the forward-metric memories along the outer edge.
     - The engine's power grid and placement in CI with its
       unconnected-supply check, then ``grid`` and ``ir`` at sign-off.
   * - R10
     - medium
     - The recursion loop was budgeted with plain flops and no start-metric
       select. With scan flops and the select, 7.7 ns of logic remain, not
       8.2 ns.
     - The budget is 7.7 ns with 11-bit arithmetic, and the unit is
       synthesized and timed alone before the rest.
     - The recursion unit's own timing run at the slow corner with scan
       flops, the select and 5% OCV.
   * - R11
     - medium
     - A 0.4 ns SRAM clock advance uses most of the 0.7 ns skew budget.
     - SRAM clocks are balanced with the registers. SRAM input hold is met
       with one delay cell per pin, counted as hold buffers.
     - Post-tree skew report over all sinks at both corners, SRAM read and
       input paths in timing, the hold-buffer area script.
   * - R12
     - medium
     - A turned memory column sat on half of the outer forward-metric
       memory's pin edge.
     - No column on a pin edge, and no pin edge within 60 um of another
       macro or the outline.
     - The engine floorplan check in CI, and pin access on every memory in
       detailed routing.
   * - R13
     - medium
     - At rate 7/8 with N = 152 the last 32 couples hold only four Y1 values.
       Training restarts from equal metrics in every iteration, so one
       erased or wrong parity value there leaves the circulation state tied
       or wrong however often the decoder iterates.
     - From half-iteration 3 on, a code's training starts from the forward
       metrics that it had at couple N - T in its previous pass, kept in
       registers. No cycles are added.
     - ``engine:training`` (N = 152 at rate 7/8, one tail Y1 value zero,
       then one with the wrong sign).
   * - R14
     - high
     - After a completed fetch both toggles are 1. The next fetch sets the
       request to 0, and ``hresetn`` alone then clears the acknowledge to 0,
       which reads as an answer. If the acknowledge arrives a cycle before
       the synchronized reset, the burst is decoded with the previous entry
       instead of being dropped. Snapshot reads have the same race with
       ``rst_n``.
     - A requester takes an answer only if the other domain's synchronized
       reset is still inactive two of its own cycles after the acknowledge
       arrived, and abandons the transfer otherwise.
     - ``top:reset_fetch`` and ``top:reset_snapshot``. RTL simulation moves
       both signals on one edge, so the one-cycle race itself is not shown
       by simulation; the qualification window is checked in the crossings'
       structure and by reading the RTL.
   * - R15
     - medium
     - A sender that registers ready on arrival learns it a cycle late and
       either loses or repeats a beat. Sending in alternate cycles instead
       makes a 1,024-couple burst take 36,612 cycles, over the 36,000 limit.
     - Ready is driven from a register at the receiver and used unregistered
       by the sender to advance its output register, inside the 55 and 45%
       budgets. A beat transfers when valid and ready are high in the same
       cycle.
     - ``engine:backpressure``, ``top:backpressure``, and
       ``engine:workload`` for the cycle count.

Spare cells and the ECO derivative
----------------------------------

The spare-cell plan and the metal-only ECO of the exchange convention
(Dehradun-TDEC specification, Spare cells; Odd-index exchange ECO) changed the
layout of both levels, so the plan was worked through the same way before
the layout work. Runs are named by their make target or sign-off
configuration and check.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A ``[frozen]`` ``except`` list that names cells whose change no kept
       item sees (placement and layers alone kept) lets the rewired netlist
       pass unheld: a wrong connection on another gate would not be seen.
     - The ECO engine's ``[frozen]`` keeps the netlist, the clock tree,
       placement, base layers, ports, pins, outline and every metal and via
       layer, and ``except`` names exactly the two rewired cells and three
       nets. The edit stage fails unless the list equals what it changed.
     - ``tdec_engine_eco``: ``frozen`` with ``netlist`` kept (0 changes
       outside the list, every listed name matched), and the edit stage's
       ``eco_except.py``. Release run r18: 22 of 22 passed.
   * - S2
     - high
     - A top ``[frozen]`` whose start is the final layout itself compares the
       layout with itself and cannot fail, or cannot run where both are one
       file.
     - The top's start is release 1.1's top netlist, copied apart by the
       ECO's top stage, and ``ports``, ``netlist`` and ``clock_tree`` are
       kept against it. The copied database is compared byte for byte.
     - ``tdec_eco``: ``frozen`` from ``build/eco/tdec/start/tdec_final.v``.
       Release run r18: 3 of 3 passed, 0 changes.
   * - S3
     - high
     - An incremental detailed route of the changed nets also moves
       neighbouring nets and the clock trunks, which shifts the engine's
       clock arrivals that the top's tree is balanced to (taps within 0.1 ns,
       no margin was planned for a shift).
     - Every other net is held as fixed special wiring in a scratch session
       and only the changed nets' wiring is spliced back. The metal and via
       layers are kept in ``[frozen]``.
     - ``eco-tree-compare`` (engine taps and sinks within 2 ps of release
       1.1's at both corners), ``tdec_engine_eco``: ``frozen`` layers.
       Release run r18: within 0.000 ns, layers unchanged outside the
       except list.
   * - S4
     - medium
     - Spare flops held with ``dont_touch`` stop the clock tree builder
       (ODB-0370), and a flow that sets it on every spare fails at the tree.
     - Only combinational spares, ties and tie nets are ``dont_touch``; the
       flops stay free and fixed in place.
     - ``check-spares`` after routing (``dont_touch`` as planned, flops
       unmoved and unsized) and ``check-spares-bad-held``. Release run r18:
       both passed.
   * - S5
     - medium
     - The spares move the released figures past the record's 2% tolerance
       and the ECO configurations have no rows, so a release run fails its
       record check.
     - A sign-off with ``--record`` on the release inputs writes the rows of
       all four configurations into the release commit before the release
       run.
     - The release run's ``record`` check of ``tdec_engine``, ``tdec``,
       ``tdec_engine_eco`` and ``tdec_eco``. Release run r18: 17, 19, 17
       and 19 items passed.

Clock gating of the engine
--------------------------

The engine took 57.00 mW in release 1.1's sign-off (typical corner, the
engine bench's workload), and the target is 52.40 mW, 8% less. Only the
saved start metrics had clock gates, so about 2,080 of the engine's 2,591
flops loaded on every edge. This is the reason for the change of the engine
RTL after the freeze (Dehradun-TDEC specification, RTL freeze), at commit
c6c0083. The split of the 57.00 mW by unit is measured apart as run record
r19. The faults below were found while the gates were worked out, each with
a run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - high
     - A valid bit of the extrinsic unit behind its stage's gate keeps its
       last value after the last backward step of a pass, and the stages
       after it go on writing.
     - The valid bits and the write strobe stay on the free clock. Each
       stage's gate opens on the valid bit of the step that the stage takes.
     - ``extrinsic_stage_gate`` for each stage. With the stage 3 gate's
       enable weakened in a copy, the assertion fired in
       ``engine:workload``.
   * - G2
     - medium
     - Gated registers alone leave the first level of the extrinsic unit
       switching in every cycle, because ``beta`` comes straight from the
       normalization register, which loads every cycle.
     - ``beta`` is ANDed with ``step_valid[1]`` at the extrinsic unit's
       input, on its branch alone, with ``alpha_held`` and the parity parts
       held behind their gates.
     - ``check-gates``: ``beta_used`` zero outside the sums' cycle, and a
       copy without the AND fails.
   * - G3
     - medium
     - An enable held at 1 changes only power. No testbench run fails on
       it, so the sign-off's mutants check leaves it a survivor.
     - ``check-gates`` holds every gate to the strobes that read its
       registers and to the schedule's count of pulses.
     - ``check-gates-bad``, and every gate held open in a copy of its own
       (commit 08127c8).
   * - G4
     - high
     - The clock tree stage hangs the memories' clock pins on the nearest
       leaf net of the tree, and a leaf below a clock gate counts as one. On
       the routed engine of c6c0083 ``u_fwd_ram0`` joined the leaf of the
       pair registers' gate and port A of ``u_ext_ram`` that of the write
       register's gate. The sign-off's equiv check of the final netlist
       fails on both pins, and the engine testbench's workload run on that
       netlist ends with 1,024 errors, the bytes unknown, where the placed
       netlist passes.
     - The tree stage joins a memory only to a leaf whose buffers lead back
       to ``clk`` with no gate between (commit e486caf), and the engine's
       clock report fails on a memory below a gate.
     - ``check-engine-clock-bad``, and the sign-off's ``macros`` and
       ``equiv`` checks of the final netlist. On the gated engine's first
       layout in main the five memory pins joined free leaves and
       ``macros`` passed 15 of 15.
