Dehradun-TDEC own checks
========================

The sign-off command judges function, timing, layout and the levels. A few
targets of the specification fall outside it, and we check those with short
scripts of our own: the scan shift through every chain, the state of the
control outputs after reset, the engine's clock gates and two faults that
the sign-off's mutants check leaves, the top floorplan, the layout figures
that no sign-off check measures, timing and the clock tree over both levels
at once, and the views that chip integration receives. Each script prints a PASS or
FAIL line with its figure, and each has a bad-input target that runs it on a
broken copy and passes only when the script fails there with the expected
line.

The checks of ``own-checks`` read the placed views by default, apart from
the six RTL runs of the clock gates, the address generator and the
full-scale seeds, which read no layout. ``CHECK_ENGINE_NETLIST``,
``CHECK_ENGINE_DEF``, ``CHECK_TOP_NETLIST`` and ``CHECK_TOP_DEF`` point them
at a later stage, with ``CHECK_ENGINE_STAGE`` and ``CHECK_TOP_STAGE`` naming
the stage stamps that must be built first. With both stage variables empty
the files are measured as they are. ``make signoff`` points them at the final
stage of both levels, where the twelve of that time passed on B7 and T8 in
the release run r18 (commit 99d8425). At commit 08127c8, with the engine's
clock gates, all eighteen passed on the placed engine and the top placed
against it. Flat timing,
the tree report and the Liberty check need both levels routed, and read the
final stage of each. The ``FLAT_*`` netlist and parasitics variables point
flat timing, the port budgets and the Liberty check at other files, with
``FLAT_STAGES`` and ``LIBERTY_STAGES`` naming the stamps that must be built
first. The tree report always reads the top's final stage, and
``TREE_STAGE`` names only its stamp. The Liberty check also reads the top's
hand-off views, and ``make handoff`` runs the check of the hand-off
constraints.

Targets
-------

==========================  ==============================================  ===========================
target                      what runs                                       bad input
==========================  ==============================================  ===========================
check-scan-engine           chains traced, then shifted, engine netlist
check-scan-top              the same at the top, with the engine netlist
check-scan-bad                                                              ``check-scan-engine``
check-known-engine-rtl      control outputs after reset, engine RTL
check-known-engine-netlist  the same on the engine netlist
check-known-top-rtl         control outputs after reset, top RTL
check-known-top-netlist     the same on the top and engine netlists
check-known-bad                                                             ``check-known-engine-netlist``
check-gates                 each engine clock gate against its strobes,
                            engine RTL, workload run
check-gates-bad                                                             ``check-gates``
check-address               the address generator alone, every offset bit
check-address-bad                                                           ``check-address``
check-fullscale-seeds       the engine's fullscale run, seeds 15, 16, 18
check-fullscale-seeds-bad                                                   ``check-fullscale-seeds``
check-top-floorplan         top floorplan, pins, layers and chains
check-top-floorplan-bad                                                     ``check-top-floorplan``
check-figures               hold-buffer area, utilization, channels
check-figures-bad                                                           ``check-figures``
own-checks                  all of the above, counted on its last line
check-flat-timing           flat timing across both levels, routed
check-flat-timing-bad                                                       ``check-flat-timing``
check-tree                  the tree report of the routed top
check-tree-bad                                                              ``check-tree``
check-liberty               the top's Liberty against flat timing, routed
check-liberty-bad                                                           ``check-liberty``
check-engine-latches        the engine's lockup latches alone, routed
check-engine-latches-bad                                                    ``check-engine-latches``
check-spares                both levels' spares against their plan, routed
check-spares-bad                                                            ``check-spares``
check-engine-clock-bad                                                      the engine's tree stage report
check-spine-tap-bad                                                         the spine tap stage's
                                                                            measure and verdict
routed-checks               the eleven routed targets, counted on its
                            last line
check-handoff-sdc           the hand-off constraints, read alone
check-handoff-sdc-bad                                                       ``check-handoff-sdc``
check-antenna-top           the kit's antenna deck, stricter, filled GDS
check-antenna-bad                                                           ``check-antenna-top``
check-antenna-bad-across                                                    ``check-antenna-top``
gds-checks                  the three antenna targets, counted
check-gds-layers            the layers below Metal1 of two GDS files
check-gds-layers-bad                                                        ``check-gds-layers``
eco-gds-layers              the same for both levels of the ECO
eco-routed-checks           flat timing, tree and Liberty of the ECO
eco-tree-compare            ECO taps and sinks against the release's
eco-tree-compare-bad                                                        ``eco-tree-compare``
eco-checks                  the ECO's checks and its equivalence, counted
==========================  ==============================================  ===========================

Logs go to ``build/checks``, one for each target. A missing file, a parse
error, a crash, a time-out (``CHECK_SECONDS``, 900 s) or a log without a PASS
line fails the target.

Scan shift
----------

``tests/scan_chains.py`` reads the gate-level netlists and follows each chain from
``scan_in[i]``: through buffers and inverters to the next scan flop's ``SCD``
pin, from its ``Q`` to the next one, through the lockup latches, and through
an engine instance by tracing that engine's own chain in its netlist. The
chain must end at ``scan_out[i]`` with an even number of inversions, never
fork, and every scan flop of each module must lie on exactly one chain. The
lengths it counts go to ``tests/scan_shift_tb.sv`` as plusargs, so no length
is typed in.

The testbench holds ``test_mode`` and ``scan_en`` high and both resets
inactive, runs every clock at 40 ns, and shifts into each chain 16 zeros and
then a 16-bit maximal-length sequence of its own. The netlist runs in
four-state simulation with the kit's cell models and the kit's functional
SRAM models, with timing off. Data is driven 5 ns after the rising edge and
the outputs are sampled 5 ns before the next one, so the lockup latches add
no cycle, and sample s must equal the bit driven in cycle s minus the chain
length, exactly and never unknown.

The check covers shift only, with no capture cycle and no delays, so hold in
shift is left to the timing checks. ``clk`` and ``hclk`` come from one
source in phase, as the integration notes ask of the tester (Test). Chains
never mix clocks, so the phase does not change the result.

The bad input is a copy of the engine netlist in which the middle flop of
chain 0 has its scan enable tied low. The trace still finds the chain
whole, and the simulation fails with all 144 compared samples of chain 0
wrong.

Every gated flop shifts only while its clock gate is open, which
``scan_en`` does through the gate's ``SCE`` pin. In a copy of the placed
engine of commit c6c0083 with ``SCE`` of the branch metrics' gate tied low,
the check failed on both chains with every compared sample wrong, since the
chains run through the gated flops.

Control outputs after reset
---------------------------

``tests/reset_known_engine_tb.sv`` and ``tests/reset_known_top_tb.sv`` run on
the RTL and on the netlists under test from an all-unknown state. They look at
``in_ready`` and ``out_valid`` (engine) and at ``cin_ready``, ``dout_valid``,
``dout_last``, ``ahb_hreadyout`` and ``ahb_hresp`` (top) 1 ns after every
edge of either clock, from 2 ns after the resets first fall to the end of the
run. Any X or Z fails.

The specification does not say when the outputs must become known. We take
the smallest rule that its reset section implies: both resets assert
asynchronously and hold ``cin_ready`` and ``dout_valid`` low, so the outputs
are watched from the assertion on, before any clock edge.

The stimulus is short. After 300 ns of reset the engine takes one burst of
N = 56 with the first reference waveform, sends its 14 bytes, and takes a
second burst that ``rst_n`` cuts in mid-decode. The top gets the same
waveform through the AHB holding registers and a commit, one burst of N = 56
at rate 1/3, two counter reads, a second burst cut by ``rst_n``, and an
``hresetn`` pulse alone. Each run must also deliver its output (14 bytes, or
four words and one status word) within its watchdog.

Data outputs are not judged, a single waveform is used, and scan stays off.
Values are looked at after edges, so a glitch between edges in zero-delay
simulation is not seen.

The bad input is a copy of the engine netlist whose ``in_ready`` register
has its reset tied off and its data input tied to its own output. The check
fails at 5.8 ns with ``in_ready`` unknown, and the run ends at its
watchdog.

Clock gates
-----------

Each gate of the engine loads its registers only in the cycles that its
enable allows, and an enable held at 1 changes nothing but power. No
testbench run can fail on it, so the sign-off's mutants check leaves such a
fault as a survivor. ``tests/clock_gate_count.sv`` is bound into
``tdec_engine`` beside the engine testbench's ``workload`` run (seed 1). It
notes each gated clock's rising edges and holds every gate, cycle by cycle,
to the strobe that reads its registers:

==================================  ===========================================
gate                                opens at the edge of
==================================  ===========================================
``u_extrinsic.g_gate[s]``           the extrinsic write strobe, 5 - s cycles
                                    later (s = 0 .. 5)
``u_branch_metric.u_gamma_gate``    the memory read of a step, 3 cycles before
``u_input_link.u_beat_gate``        ``in_ready`` in the cycle before
``u_output_pass.u_pass_gate``       ``output_busy`` or ``decode_done`` in the
                                    cycle before
``u_step_address.u_size_gate``      ``header_first`` in the cycle before
``u_step_address.u_offset_gate``    ``header_second`` in the cycle before
``u_step_address.u_training_gate``  ``header_first`` in one of the 33 cycles
                                    before
==================================  ===========================================

It also counts each gate's pulses against the schedule: 16 N for each
extrinsic stage and 16 (T + 2N) for the branch metrics per decoded burst,
one for each header gate and 33 for the training gate per burst. The
extrinsic unit's ``beta_used`` must be zero except four cycles before a
write. A gate that opens in any other cycle, or a count off the schedule,
fails with the gate's name, the two counts and the first cycle apart.

At commit 08127c8 the check passed with 32,768 pulses for each extrinsic
stage, 66,560 for the branch metrics, 3,279 for the input link, 2,060 for
the output pass, 2 for each header gate and 66 for the training gate, in
the 70,232 cycles after reset. The bad inputs are copies of the RTL with
the output pass's gate and the pair registers' gate
(``u_extrinsic.g_gate[2]``) held open. They fail with 70,232 and 70,229
pulses against the schedule's 2,060 and 32,768. Every other gate and the
beta AND, each held open in a copy of its own, failed in the same way.

The check reads the RTL alone and one run. Gates that the workload does
not reach in some state, such as a reset in mid-decode, are not judged.

Address generator
-----------------

The engine testbench draws its waveforms from the reference table, whose
stored offsets (O + 3) mod N all stay below 256. A fault in bits 8 or 9 of
an offset register therefore passes every engine run, as the sign-off's
survivor 8 did. ``tests/step_address_tb.sv`` runs ``tdec_step_address`` alone
over 32 random waveforms, N from 56 to 1,024 in steps of 4 (1,024 first), P
odd and each offset anywhere below N, drawn with the model's generator. For
each it loads both header beats, waits out the training base, and steps one
pass of each code as the control does: start of training, T + N steps up
and N steps down. Every step address must equal the model's permutation
(code 2) or the step index (code 1), and every bit of every stored offset
must have been both 1 and 0 over the run.

At commit 08127c8 the check passed with 63,504 step addresses. The bad input
is a copy of the RTL with bit 8 of the second offset stuck at 0, which fails
with 3,210 addresses wrong. The control's own sequencing is left to the
engine runs.

Full-scale seeds
----------------

The sign-off runs ``fullscale`` with seed 5 alone. Its bursts with wrong-sign
values hold states far more than 255 below the best, whose stored form the
normalization clamps to 255, while some of their decisions still hang on a
few metric steps. ``check-fullscale-seeds`` runs the same test of the locked
engine testbench with seeds 15, 16 and 18, each to ``BENCH PASS``. At commit
08127c8 all three passed. The bad input is a copy of the RTL without the
clamp, so that a distance of 256 or more wraps, the sign-off's survivor 31.
It fails with one wrong byte at seed 15, three at seed 16 and one at seed
18, while seed 5 passes. The seeds were found on that copy: of seeds 12 to
41, ``fullscale`` failed at 15, 16, 18 and 37, and ``start_metrics`` and
``training`` at none.

Top floorplan
-------------

``flow/checks/top_floorplan_check.tcl`` reads the top DEF in the router, with
the top flow's settings. It holds the layout to the floorplan of the
specification (Dehradun-TDEC specification, Floorplan and clocking):

* ``u_engine0`` R0 at 0, 0, ``u_engine1`` MY at 1,760, 0, ``u_engine2`` MX
  at 0, 1,980 and ``u_engine3`` R180 at 1,760, 1,980, fixed, each within one
  site in x and one row in y.
* Channels between the west and east engines at most 60 um, and the spine
  from y 1,540 to 1,980 within one row.
* Both staging buffers inside the spine.
* ``cin_*`` on the west edge and ``dout_*`` on the east edge within the
  spine's span, clocks, resets and ``ahb_*`` on the south edge between x
  1,700 and 1,760, and the scan ports with ``scan_en`` and ``test_mode`` on
  the north edge. A port in no group fails, and so does a pin above Metal5.
* The flow's signal layers Metal1 to Metal5, clock layers up to TopMetal1,
  supply straps on TopMetal2, and no special wire of a signal net on
  TopMetal2. Routed wires are held to the signal layers, or to the clock
  layers on nets reached from ``clk`` and ``hclk`` through buffers,
  inverters and clock gates.
* Eleven chains. ``scan_in[2e+c]`` feeds chain c of engine e alone and
  ``scan_out[2e+c]`` comes from it, and chains 8 and 9 hold only flops
  clocked from ``clk`` and chain 10 only flops clocked from ``hclk``.

A placed DEF has no routed wires, so the routed-layer part has nothing to
judge until routing, and the log says how many routed nets it saw. The
engine's inside is left to the engine's own floorplan check.

The bad inputs are two copies of the top DEF under test. In the first ``u_engine1``
is turned to R0 and moved 12 um east, and the check fails on its
orientation, its place and the 72 um channel. In the second ``dout_valid``
has a wire on TopMetal1, and the check fails on that net.

Layout figures
--------------

``tests/layout_figures.py`` reads any stage's DEF with the kit's LEFs and
the engine's abstract.

* Hold buffers, at both levels: the area of the instances that hold repair
  names ``hold*`` and of every delay cell (``sg13g2_dlygate*``), against the
  standard-cell area without fill and decap cells and without macros. The
  limit is under 10%. Every delay cell counts because such cells serve only
  hold, the SRAM input delay cells among them. The figure is therefore
  pessimistic where repair uses a delay cell as a slew buffer, as two cells
  at the top do after placement.
* Engine utilization: cells and macros over the rows' bounding box, without
  fill and decap cells, against ``target_utilization`` and
  ``utilization_tolerance`` of the engine flow's settings (52% within 4).
* Channels: the gap between the outlines of the west and east engines in
  each half, at most 60 um, with the spine's height printed beside it.

Hold buffers are known by name and cell, not by what inserted them. On a
placed layout hold repair has not run, so the figure is that of the delay
cells alone.

The bad input is the engine DEF with 9,000 ``sg13g2_dlygate4sd3_1`` cells
added, which fails with 26.2% of the standard-cell area on B7 (r18).

Flat timing across both levels
------------------------------

The sign-off command times the top with each engine as its Liberty view, so
a path between the spine and an engine is timed against the engine's model,
and the engines' clock arrivals are taken from it. ``flow/checks/flat_timing.tcl``
times the whole subsystem flat instead: the routed top netlist with the
routed engine netlist under each of the four instances, the top's extracted
parasitics, and the engine's extracted parasitics read once for each
instance onto its instance path (``read_spef -path``), each level's
extraction of the session's corner on the sign-off's RC (max RC at slow,
min RC at fast). It runs in the
router's timer, one session for each mode (``func``, ``shift``, with the
top's constraints of that mode) and corner (slow, fast), since with several
corners in one session a view or a latency can take the wrong corner's
figures. The constraints' port budgets then measure the mean clock arrival
over the registers of both levels.

Each session fails on:

* an engine instance with no parasitics given, or parasitics given for a
  name that is no instance of the engine;
* any driver whose net has a load and no extracted wires, and any driver
  whose wires are only partly annotated (memory outputs that drive nothing
  have no net and are not counted);
* an annotation report whose listed drivers do not match its count, or a
  line it cannot read;
* setup or hold slack below zero at the report's 1 ps, where setup counts
  the paths that end at a register or a port (those that the lockup latches
  launch among them) and leaves the latches' data pins out;
* a latch that borrows more than its open phase, which is the clock's pulse
  width less the latch's own setup;
* ``clk`` insertion over 5.1 ns, or skew over 0.7 ns, over every register
  clock pin (clock gates left out) and memory clock pin of both levels; the
  arrival of a pin is midway between its early and late arrival.

The scan lockup latches (``scan_lockup_in_*`` and ``scan_lockup_out_*`` in
every engine) are open while ``clk`` is low. Data that reaches a latch after
it opens borrows the difference. The timer then shows a slack of exactly
zero at the latch's data pin and starts the path that the latch launches
that much later. We judge a latch the same way. Its borrow must stay within
its open phase, and the path it launches is timed to its register or port
like any other, so it counts in the setup figure. The borrow, the pulse
width and the latch's setup are read from the timer's borrowing report.
Where the data would need more than the open phase, the timer holds the
borrow at its limit and shows the rest as negative slack at the data pin,
so the check adds the two.

The report, ``build/checks/flat_MODE_CORNER.txt``, gives for each engine
the worst setup and hold across its boundary and at its endpoints (setup
again without latch data pins), the mean and spread of the clock arrivals
of the spine and of each engine, every latch with its slack at the data
pin, its borrow against its limit and the setup of the path it launches,
the latch with the largest borrow with that path, the ten worst endpoints,
the worst path, and the worst path across each engine.

On layouts B7 and T8, ``make check-flat-timing`` in the release run r18
(commit 99d8425) gave:

======  ======  =========  =========  ===============================  ==========
mode    corner  setup      hold       largest borrow                   its limit
======  ======  =========  =========  ===============================  ==========
func    slow    +0.558 ns  +0.261 ns  0.412 ns, ``u_engine2``,         4.687 ns
                                      ``scan_lockup_in_1``
func    fast    +1.500 ns  +0.046 ns  none                             4.754 ns
shift   slow    +7.243 ns  +0.261 ns  none                             19.881 ns
shift   fast    +8.677 ns  +0.046 ns  none                             19.947 ns
======  ======  =========  =========  ===============================  ==========

Before latches were reported this way (commit b2e5575, layouts B4 and T5)
the func slow setup figure was -0.000 ns, the zero slack of a borrowing
input latch. On B7 and T8 the worst func setup at the slow corner is
+0.558 ns, inside the engines at the extrinsic memory's read register
(``u_ext_ram.rdata[25]``), and the paths that the latches launch keep at
least +0.736 ns, from ``u_engine0``'s ``scan_lockup_out_0`` to
``scan_out[0]``. All eight input latches borrow at the slow corner, from
0.072 ns (``u_engine1``, ``scan_lockup_in_1``) to 0.412 ns, because their
data comes from the top's ``scan_in`` ports, which give the tester a quarter
of the period and then pass through two buffers of the spine. The paths they
launch have +3.360 ns to +3.422 ns. At the fast corner no latch borrows, and
the least slack at a latch's data pin is +1.154 ns. The limit is the pulse
width (4.808 ns in ``func``, 20 ns in ``shift``) less the setup of the input
latches, 0.119 to 0.121 ns slow and 0.053 to 0.054 ns fast. The output
latches have a larger setup (up to 0.307 ns slow) and borrow nothing.

The boundary nets are joined: the load on a spine register that drives
``u_engine1``'s input buffer rose from 0.02 to 0.04 pF when the engine's
parasitics were read onto the instance. Crosstalk, IR drop on delay and
``hclk`` insertion and skew are not judged here.

The bad inputs are three, run at commit b2e5575:

* ``u_engine2``'s parasitics left out, which fails on that instance;
* every capacitance of the engine's parasitics multiplied by 25
  (``tests/scale_spef.py``), which fails on setup (-72.4 ns, 8,004
  endpoints);
* ``u_engine1`` given a copy of the engine's parasitics in which the net
  into ``scan_lockup_in_0`` is loaded 2,000 times over (0.71 fF to
  1.42 pF, ``tests/scale_spef.py --pin scan_lockup_in_0:D``). Its delay cell
  then takes 7.3 ns, and the check fails with that latch borrowing 6.582 ns
  against 3.654 ns (the slow data edge raises the latch's setup to
  1.154 ns). The path it launches fails setup too, at -1.210 ns.

Tree report
-----------

The top's final stage writes the tree table
(``build/tdec/reports/11_final_clock.txt``) and fails on its limits;
``flow/checks/tree_report.tcl`` writes it again from the routed top with the
same procedures, so that it can also run on a broken copy. At the slow and
the fast corner it gives the arrival at each of the five taps (the four
engines' ``clk`` pins and the spine tap), the engines' sinks as each tap's
arrival plus the engine's own arrivals from its ``clk`` pin, the spine's
registers and memories, and insertion and skew over both levels. It fails
when the engine taps spread by more than 0.1 ns, insertion passes 5.1 ns
or skew passes 0.7 ns.

The engine's own arrivals come from its view stage, in the session that
writes each corner's timing view and from the same constraints, so without
the port's driving cell, whose delay and slew the top's tree replaces. The
table therefore composes the two levels, where flat timing measures them
at once; on layout T8 (r18) the two agree within 0.032 ns at the slow
corner (engines' mean 2.369 ns in the table, 2.393 to 2.401 ns flat).

The bad inputs are two: the wire from the tap buffer to ``u_engine1``'s
``clk`` pin set to 0.2 ns (``tests/tap_wire_delay.tcl``), which fails on the
tap spread (0.199 ns at the slow corner in r18), and the engine's slow
figures with their latest sink 0.8 ns later and an insertion of 4.5 ns
(``tests/break_clock_figures.py``), which fails on skew (1.037 ns) and
insertion (5.619 ns).

Engine lockup latches
---------------------

Flat timing judges the engines' lockup latches against the top's side of
the scan ports. ``flow/checks/engine_latches.tcl`` judges them against the
engine's own budgets: the routed engine netlist alone, with the corner's
extraction and the engine's sign-off constraints of the mode, one session
for each mode and corner (slow, fast). It reports every latch as flat
timing does, with its borrow against its open phase and the worst setup of
the paths that it launches, and the worst setup and hold of the paths from
``scan_en``, which shift mode times as a tester input. It fails on a latch
that borrows past its open phase or launches no timed path, and on a run
with no latch timed. The report is ``build/checks/engine_latches_MODE_CORNER.txt``.

On layout B7 (release run r18) the input latches borrow up to 1.869 ns of
4.650 ns at the slow corner in ``func`` mode and 1.232 ns of 4.754 ns at the
fast corner. The paths that the latches launch keep +0.420 ns at the slow
corner and +0.710 ns at the fast one, both from ``scan_lockup_out_0`` to
``scan_out[0]``, and those of the input latches keep +1.970 ns and
+3.146 ns. In ``shift`` mode no latch borrows, and ``scan_en`` keeps setup
+22.273 ns and hold +0.584 ns (slow), +23.654 ns and +0.214 ns (fast).

The bad input loads the data net of chain 0's input latch 2,000 times over
in the slow extraction. The check then fails with a borrow of 7.805 ns
beyond the open phase of 4.808 ns less the latch's setup of 1.074 ns
(r18).

Liberty against flat timing
---------------------------

A chip team times the subsystem with the top's Liberty views, and the
sign-off command does not hold a block's views against its layout.
``flow/checks/liberty_check.tcl`` measures every port of the top twice in
the router at one corner: on the hand-off view of that corner, placed as a
single cell under a module with the top's ports, and on the flat subsystem,
read as flat timing reads it. Both sessions read the constraints that the
view was written from (the ``func`` constraints without
``set_driving_cell``, ``scan_en`` free), with clocks propagated, no clock
uncertainty, and every port delay set to zero against one clock at a time.
Each figure is then the arc itself:

* for an output, the late and the early arrival counted from the launching
  clock edge;
* for an input, the setup figure (capture edge less the slack) and the hold
  figure (the negated slack).

The scan inputs feed transparent lockup latches, which lend time on to the
paths behind them. Their setup figure is the latest input delay that every
path from the port and from the latch still meets, found by bisection to
0.1 ps. The bound on ``rst_n`` (``set_max_delay -ignore_clock_latency``) is
taken off on both sides, because the view can only hold it as a clocked
check against ``clk``.

The check runs at the slow and the fast corner, one session for each side.
A figure passes when the view and flat timing agree within 5% of the flat
figure or 50 ps, whichever is larger, and the check fails on a figure that
only one side has. The 5% is the on-chip variation derate that the
constraints put on every delay, and 50 ps is the hold uncertainty, so a view
within the limit misstates no arc by more than a margin that the top's
timing already carries.

In the release run r18 (commit 99d8425, layout T8) the check compared 339
figures at each corner. Differences are the view's figure less the flat
one:

======  ============================  =========================  ==========================  ============================
corner  setup                         hold                       late arrival                early arrival
======  ============================  =========================  ==========================  ============================
slow    -0.000 ns, ``scan_in[4]``     +0.001 ns, ``scan_in[6]``  +0.005 ns, ``scan_out[4]``  -0.003 ns, ``dout_data[13]``
fast    +0.000 ns, ``ahb_htrans[1]``  +0.001 ns, ``scan_in[4]``  +0.001 ns, ``scan_out[7]``  -0.001 ns, ``scan_out[7]``
======  ============================  =========================  ==========================  ============================

The view gives clock-to-output delays without the 5% derate and setup and
hold figures with it. The check applies the constraints' derate on both
sides, as the top's sign-off does to cell and net delays, and both kinds of
figure then agree. ``rst_n`` shows +0.198 ns of setup against ``clk`` at the
slow corner on both sides. In r18 the check took 158 s and its bad input
76 s.

The engine's views, the typical view, the arcs away from the measured point
(no input slew, the constraints' 0.02 pF load), the pulse-width, period and
clock-tree arcs and the pins' limits are not compared.

The bad input is a copy of the slow view with both ``rising_edge`` arcs of
``dout_valid`` scaled by 1.5 (``tests/scale_liberty_arc.py``). The check
fails on ``dout_valid``, with a late arrival of 4.919 ns against 3.279 ns
flat (+1.640 ns over its limit of 0.164 ns) and an early one of 4.321 ns
against 2.883 ns (r18).

Hand-off constraints
--------------------

``make handoff`` writes each mode's constraints of both levels from the
routed layout with every value resolved, so that they stand without any
file of the project or of the sign-off command.
``flow/handoff/sdc_check.tcl`` holds every command of such a file to a list
of constraint commands, with only object queries in brackets and no dollar
sign outside braced names, so a variable, a procedure or a sourced file
fails. It then reads the file in a fresh router session from the hand-off
netlist and the cells' and memories' Liberty views alone, and fails on any
message printed while reading and on ``at_mean_arrival`` being defined
before or after.

In the release run r18 (commit 99d8425) every file passed:

=========================  ========  ===========  =========================
file                       commands  clocks       port delays from a
                                                  reference pin
=========================  ========  ===========  =========================
``tdec_engine.func.sdc``   193       clk          94
``tdec_engine.shift.sdc``  192       clk          94
``tdec.func.sdc``          579       clk, hclk    370
``tdec.shift.sdc``         574       clk, hclk    370
=========================  ========  ===========  =========================

The check does not time the constraints, and does not compare them with the
sign-off command's reading, which picks the reference register at each
corner alone where the hand-off picks one for the three corners together.

The bad input is a copy of the top's ``func`` file with
``source /opt/signoff/sdc.tcl`` put first. The check fails on line 1, which
runs ``source``, and again because reading defined ``at_mean_arrival``.

Antennas on the merged GDS
--------------------------

The router checks antennas against the engine's abstract, which carries no
antenna figures, so a net that crosses an engine's edge is judged without the
gates or the wire on the other side. The kit's antenna deck reads the merged
GDS, but it credits a net with its driver's diffusion even where only a
higher metal joins them. ``check-antenna-top`` therefore runs a copy of the
kit's deck, written into ``build/checks`` at run time, in which every net
without a diode of more than 0.16 um2 is held to the ratio of 200 (Ant.b),
on the filled top GDS (``build/tdec/tdec.gds``), and fails on any marker.
The copy must differ from the kit's deck in exactly four lines, or it is not
written. ``make signoff`` runs it after the routed checks.

On layout T8 the check found no marker in 31 rules in the release run r18
(commit 99d8425), in 1,426 s on four threads, as it had on T6 at commits
9cc5a24 and 4039a99.

The bad input is one ``sg13g2_inv_1`` with a 600 um Metal2 wire on its input
and no diode (``tests/antenna_layout.py``), a ratio of about 700. The check
fails there with 12 markers in 6 rules (Ant.b from Metal2 to TopMetal2, two
markers each), as it did in r18. A second bad input draws the same net
across a block's edge, as at an engine: the inverter and a 2 um stub of the
wire stand in a cell of their own, and the rest of the wire in its parent
(``check-antenna-bad-across``). The check fails there with the same 12
markers, so the deck follows a net through the hierarchy. This bad input
came with commit 03bc59a, after r18, whose GDS checks ran only
``check-antenna-top`` and ``check-antenna-bad``. ``make gds-checks`` at
commit 861b5fd in the working build, on T8's GDS with r18's digest
(``e4d814e15c81``), then ended with "GDS checks: 3 passed, 0 failed".

Spare cells
-----------

``flow/checks/spare_check.tcl`` holds a level's final database to its spare
plan (Dehradun-TDEC specification, Spare cells), read from the level's
``config.tcl``, and to the list of spares that the spare stage wrote. It
fails when an island is missing or the count differs from the plan, when a
planned cell is missing, on another master, moved, turned or not fixed, when
a spare that is not a flop lacks ``dont_touch`` or a spare flop has it, when
a spare input is not tied by its own island's input ties or a tie drives more
than eight pins or anything outside its island, when a spare output has a
load, and when a standard cell lies farther from the nearest island centre
than the plan's 240 um. The placed floorplan checks of both levels, which CI
runs, hold the placed design to the same plan, without ``dont_touch``, which
a DEF does not carry, and fail on a copy with one spare moved by a site.

The bad inputs are copies of the routed engine with one spare moved by a
site, one resized, one whose output is given a load, and one spare flop held
with ``dont_touch``. Each fails with its own line.

Clock gates
-----------

The engine's placed floorplan check, which CI runs, holds every clock gate
that is not a spare to four rules: it drives at least 16 registers, it drives
no memory, its ``SCE`` pin is reached from the ``scan_en`` port through
buffers alone, and the fanin cone of its ``GATE`` pin reaches registers
within eight cells and takes in no port. The bad inputs are copies of the
placed DEF in which one start-metric gate's enable is moved onto
``in_valid`` and in which its gated clock is moved onto ``clk``, which reaches
the memories. Each fails with its own line.

The engine's clock report, written at the tree stage and after, fails when a
memory clock pin is not on a free-running net, that is when the tree buffers
above it do not lead back to ``clk`` without a gate. The tree stage joins the
memories to free-running leaves alone. ``check-engine-clock-bad`` moves the
LLR memory's clock pin onto a gate's output in the tree stage's database, and
the report must fail there.

The floorplan check reads the cells' Liberty since these rules came in.
Before that every master read as combinational in it, so its rule against a
register without scan could not fire. A plain register added to the placed
DEF now fails it.

Spine tap
---------

The top flow's stage ``10_1_spine_tap`` sizes the spine tap's delay chain
again on the routed top, so that the spine's registers meet the engines' at
the same mean arrival in flat timing (Dehradun-TDEC specification, Floorplan
and clocking). It measures the clk sinks of the spine and of the engines
with the sinks and groups of flat timing, in func mode and one corner a
session, and fails when the spine's mean lies more than 25 ps
(``SPINE_TAP_LIMIT``) from the engines' at either corner, or when flat setup
or hold is negative.

``check-spine-tap-bad`` runs the stage's measure and verdict on two bad
inputs:

* the routed top as it stood before the stage, whose spine is 91.1 ps early
  at the slow corner and 38.8 ps early at the fast one, which fails with
  "spine mean -0.0911 ns from the engines', beyond 0.025 ns";
* a limit of zero, which the verdict refuses.

Both failed as they must in run r21 at commit d58e5a6.

Layers below Metal1
-------------------

A metal-only change must leave every layer below Metal1 as released, fill
included, and the sign-off's ``[frozen]`` check does not read the GDS.
``flow/checks/gds_base_layers.py`` compares two GDS files of one level on
every layer that the kit's layer properties list before Metal1 (Activ,
GatPoly, Cont, the wells and implants among them), on all datatypes. For
every cell that draws such a layer it compares the shapes of each layer,
duplicates included, and the instances that the cell places (cell,
position, orientation, magnification and array). Equal definitions and equal
instances give equal flattened layers without flattening the top. Cells that
draw no such layer, such as vias, are left out, so metal and via changes do
not fail it. A layer number that neither kit file lists fails it, as do a
missing file or top cell.

``check-gds-layers-bad`` runs it on copies with one Activ fill shape moved,
one cell instance moved, a GatPoly square added inside a cell, a shape on an
unknown layer, the level's unfilled GDS, a missing file, a missing top cell
and a broken map line, all of which must fail, and on a copy with only a
Metal2 square added and a via moved, which must pass. On release 1.0.1's GDS
it takes about 5 s for the engine and 10 s for the top.

Checks of the ECO
-----------------

``eco-routed-checks`` runs flat timing, the tree report and the Liberty check
on the top with the ECO's engines: the ECO's engine netlist, extraction and
views, and the release's top, in a make of its own that takes the
release's final stages as built. ``tests/tree_compare.py`` then holds the
ECO's tree report to the release's: each engine tap and the engines' sink
figures, at both corners, within 2 ps. Its bad input is the ECO's report with
``u_engine2``'s slow tap 3 ps later. ``eco-engine-equivalence`` proves the
ECO's final engine netlist equal to the patched RTL.
