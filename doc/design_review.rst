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
       at most 889 and fit 11 bits.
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

Power recovery by clock gating
------------------------------

The engine took 57.00 mW in release 1.1's sign-off (typical corner, the
engine bench's workload), and the target is 52.40 mW, 8% less. Only the
saved start metrics had clock gates, so about 2,080 of the engine's 2,591
flops loaded on every edge. This is the reason for the change of the engine
RTL after the freeze (Dehradun-TDEC specification, RTL freeze), at commit
c6c0083, from the split of release 1.1's power by unit in run record r19.
The plan of release 1.2 was worked through the same way before the RTL
change (P1 to P8). G1 was found while the gates were worked out, and G2
in the first recorded sign-off of the gated layouts. Layout B8
is the gated engine's first layout and T9 the top on it with the spine tap
stage, both in main.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - The extrinsic unit's first level (64 sums, 32 max-stars) lies ahead
       of its first register and reads ``beta`` from the normalization
       register, which loads on every pass cycle. Gating the unit's
       registers alone leaves that level switching, and the measures were
       bounded at about 5.0 mW, below what a lower engine target needed.
     - ``beta`` is ANDed with the registered ``step_valid[1]`` on the
       extrinsic unit's input, outside the recursion loop. The split of
       release 1.1's power by unit came first (r19), and the engine target is
       52.40 mW.
     - The engine's sign-off power on B8: 51.001 mW, every other check but
       the record passing (commit f82e45d). Level one's power fell from
       5.757 to 2.988 mW (r19 against r20), and ``check-gates`` fails on a
       copy without the AND.
   * - P2
     - medium
     - A top target below four engine targets and the top's own cells, with
       no estimate of the top's own saving.
     - The top's target is 4 x 52.40 + 10.50 = 220.10 mW, with the top's own
       cells at most 10.50 mW.
     - The ``power_mw`` goal of ``signoff/tdec.toml``. The top's power check
       alone on T9's placement and routing counted its own cells at
       10.323 mW.
   * - P3
     - high
     - Gated ``clk`` registers at the top would hang one gate (0.26 to
       0.44 ns at slow) below the one spine tap, unbalanced, and eat the
       fast-corner hold margin.
     - The top is not gated in this release (Dehradun-TDEC specification,
       RTL freeze).
     - Flat timing on B8 and T9: skew 0.185 ns slow and 0.066 ns fast, hold
       +0.236 and +0.043 ns, the spine's mean 10 ps early and 3 ps late.
   * - P4
     - high
     - The spine's tap chain was sized at the tree and at global route on
       estimates, and drifted to 87 to 95 ps early in flat timing on T8.
     - Stage ``10_1_spine_tap`` sizes the chain in a flat-timing session
       after detailed routing, reroutes only the chain's nets, extracts and
       measures again, and fails beyond 25 ps.
     - The stage and flat timing on T9: -97.7 ps before and -10.4 ps after
       at slow, -37.0 and +3.2 ps at fast, and ``check-spine-tap-bad``.
   * - P5
     - medium
     - The exchange ECO's patch has one hunk at a fixed line, its except list
       names release 1.1's synthesized cells and spares, and its edit expects
       one particular gate, so it cannot follow a new RTL and layout.
     - The patches are written from the edits at each build with a check of
       the released line, the edit finds the flag gate by its function, and
       the except list, its reason and the ECO's goals are written from the
       edit's report and checked.
     - The ECO levels' ``[frozen]`` sign-off on B9 and T10 (r23): SIGNOFF
       PASS at both, ``[frozen]`` 22 of 22 and 3 of 3, and the ECO's bad
       inputs. The edit first chose a spare whose output the router could
       not reach; since 9c2d05e it passes over a spare with other wiring at
       its pins.
   * - P6
     - low
     - The tree stage joined each memory clock pin to the nearest leaf, a
       gated one included. On the gated RTL's first routed engine outside
       main, ``u_fwd_ram0`` and port A of ``u_ext_ram`` joined gated leaves:
       the final netlist's equiv check failed on both pins and the engine
       workload ended with 1,024 unknown bytes.
     - A memory joins only a leaf whose buffers lead back to ``clk`` with no
       gate between (commit e486caf), and the engine's clock report fails on
       a memory below a gate.
     - ``check-engine-clock-bad``, and the sign-off's ``macros``,
       ``equiv`` and ``gatesim`` checks on B8's final netlist (15 of 15,
       6 of 6 and 22 of 22 at commit f82e45d).
   * - P7
     - low
     - A gated valid bit or write strobe would hold its last value after the
       last backward step, and a branch-metric register gated by the phase
       would lose the last steps' metrics.
     - The valid bits and the write strobe stay on the free clock, each
       stage's gate opens on the valid bit of the step it takes, and the
       branch-metric registers take the loading stage's own tag
       (``branch_load``).
     - The locked engine bench and the gate-level runs on B8's final
       netlist, and the ``extrinsic_stage_gate`` assertions, each seen to
       fire on a copy with its enable weakened.
   * - P8
     - low
     - A link gate enabled by an accepted beat would put the ``in_valid``
       port on a gate's enable pin.
     - The link's gate takes ``in_ready``, a register, and no gate enable
       reaches a port.
     - The engine's floorplan check (no port in a gate's enable cone) and
       its bad input with a gate's enable moved onto ``in_valid``, the
       engine's port budgets and the sign-off timing of the gates' enables
       on B8.
   * - G1
     - medium
     - An enable held at 1 changes only power. No testbench run fails on
       it, so the sign-off's mutants check leaves it a survivor.
     - ``check-gates`` holds every gate to the strobes that read its
       registers and to the schedule's count of pulses.
     - ``check-gates-bad``, and every gate held open in a copy of its own
       (commit 08127c8).
   * - G2
     - high
     - A register with an asynchronous reset behind a gate that is shut in
       reset takes its reset only from the reset's own edge. Where the
       engine's synchronizer flop powers up low, the reset is held from time
       zero and gives no edge in a two-state simulation. The top's
       gate-level runs with random power-up values failed on engine 0's
       first burst (20 of 24 items failed, in the recorded sign-off of B8
       and T9 started at commit f993583): the output pass's arrival and
       byte counts kept their power-up values and the first bytes came out
       two cycles early.
     - The gates of the output pass and of the address generator's header
       and training registers are open while reset is asserted as well
       (commit 9bd35a8). The clock gate counter allows their one pulse at the
       edge that ends the reset.
     - The sign-off's ``gatesim`` at both levels, with random power-up
       values, and ``check-gates``.

Waveform validity
-----------------

A locked testbench run failed on the RTL of release 1.2's layouts. This is
the reason for the change of the top's RTL after the freeze (Dehradun-TDEC
specification, RTL freeze), at commit 58caeeb. The engine is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - high
     - An entry whose N is a multiple of 15 (N = 60, p 7) has no unique
       circulation state and is invalid in the Waveform table, but the
       depuncturer's entry check left that rule out. A burst naming it was
       decoded as valid with its payload, or dropped as a short burst
       (error 2) without it, where error 1 is due, and DROPPED and
       DISCARDED were off. ``top:errors`` with the entry at ``invalid[5]``
       failed on bursts 10 and 17.
     - The depuncturer's entry check also requires N not to be a multiple
       of 15 (commit 58caeeb). The top is laid out again on the same engine
       layout and signed off at the top, in flat timing and at the ECO
       derivative's top.
     - ``top:errors`` (every burst naming the entry is dropped with error
       1), seen to fail without the mend; on the new top layout T11 (r24)
       the sign-off's ``bench`` (16 of 16), ``gatesim`` (24 of 24) and
       ``mutants`` (the four survivors of T10) passed.
