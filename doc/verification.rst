Dehradun-TDEC verification
==========================

The reference model (``model/tdec_model_pkg.sv``) is a SystemVerilog package
that implements the specification bit for bit: both encoders with their
circulation states, the ARP permutation, puncturing and beat packing, channel
noise and quantization, the fixed-point log-MAP decoder with an
unbounded-integer copy of each recursion beside it, the CRC and the expected
output and status words. It uses its own xorshift generator, so every
simulator gives the same stimuli. The testbenches were written from the
specification and the interface, not from the RTL, and compare every output
with the model.

Model self-test
---------------

``tb/tdec_model_tb.sv`` holds the model to facts that do not come from the
model: every reference permutation is a permutation with the stated exchange
parity, each encoder returns to its circulation state, the CRCs give their
standard check values and fail on one flipped bit, an independent unpacker
rebuilds every staged word from the input beats, one trellis step and one
extrinsic match a brute-force evaluation, noiseless bursts at every rate and
size decode to the sent bits, and full-scale bursts keep every compared pair
below 1,024.

Engine testbench
----------------

``tb/tdec_engine_tb.sv`` drives one ``tdec_engine`` over its links. Every run
checks every byte against the model, the link rules on both links, that
``in_ready`` is high through a load and low while decoding, and that outputs
change only at the clock edge.

==============  ================================================================
run             what it shows
==============  ================================================================
workload        a 1,024-couple noisy burst on an idle engine, then one loaded
                during its output pass; prints ``burst_cycles`` and
                ``decode_cycles`` and checks their limits
sizes           every reference N at several rates back to back, clean and
                marginal channels (two seeds)
backpressure    random ``out_ready`` stalls, on the first and last byte too,
                and gaps in ``in_valid`` (two seeds)
reset           ``rst_n`` in the load, the decode and the output pass, a beat
                offered in the first cycle after release, and an ``rst_n``
                pulse in test mode that must leave the burst intact (two seeds)
fullscale       R1: noiseless full-scale bursts with all-zero and random data,
                and one with wrong-sign values; the model's compare window
                stays below 1,024
training        R13: N = 152 at rate 7/8 with one tail Y1 value zero, then one
                with the wrong sign (two seeds)
start_metrics   twelve 56-couple bursts at Eb/N0 = -3 dB whose eight couples
                before code 2's training point are noiseless, so that code 2's
                saved training starts use all eight stored bits while most
                decisions hang on a few LSBs
==============  ================================================================

Bursts that decode cleanly hide most datapath faults, because a wrong metric
bit seldom changes a decision there. The runs therefore include marginal
bursts near the decoding threshold and full-scale bursts with 10 to 20% of
their values given the wrong sign, whose decisions depend on every bit.

Top-level testbench
-------------------

``tb/tdec_tb.sv`` drives ``tdec`` through its couple input, output sink, AHB
master, both clocks and both resets, and reads ``WAVEFORM_ENTRIES`` from the
INFO register.

===============  ===============================================================
run              what it shows
===============  ===============================================================
workload         twelve 1,024-couple bursts, three per engine, near the
                 decoding threshold, as fast as ``cin_ready`` allows; prints
                 ``throughput_mbps`` (R3, R4) and ``end_to_end_mbps``
threshold        five rounds of one burst per engine near the decoding
                 threshold or at full scale with 12 to 15% of values given the
                 wrong sign, at several sizes, rates and CRC modes
resets           each reset alone in mid-traffic and both together at the
                 minimum length from a random start state; during ``rst_n``
                 every register, table word and unmapped address reads as
                 outside it and the counters read 0 with no wait state
reset_fetch      R7, R14: each reset alone in every cycle of one table fetch,
                 then a burst and an AHB access in the first cycle after it
reset_snapshot   R7, R14: each reset alone in every cycle of one counter
                 snapshot, then a read in the first cycle after it
first_access     R8: a holding register written in the first ``hclk`` cycle
                 after ``hresetn`` rises, read back and used; ``hresetn`` at
                 every edge of a write's address and data phases
table_rewrite    R6: an entry rewritten word by word with a descriptor in each
                 gap
order            R2: 1,024-, 56- and 236-couple bursts interleaved, two on one
                 engine
dispatch         R5: bursts of 1,024, 56, 1,024 and 1,024 couples, the fourth
                 on engine 3
rates            every puncturing rate and every CRC mode, passing and failing
errors           unknown waveform, an invalid entry of each kind (N below 56,
                 above 1,024, not a multiple of 4 or a multiple of 15, p = 0,
                 CRC mode 3), short and long bursts, stray beats, unmapped
                 addresses, and the three counters over AHB, past bit 14 of
                 DROPPED and DISCARDED
backpressure     R15: random ``dout_ready`` and gaps in ``cin_valid``; eight
                 bursts held with ``dout_ready`` low, then a dropped burst that
                 must wait for room in the order queue
===============  ===============================================================

RTL assertions check that the order queue is never pushed when full, that
the dispatcher never gives an engine a third burst and that the extrinsic
memory is never read and written at one address in one cycle. Each clock
gate of the engine has an assertion of its own that ties its enable to the
cycles in which its registers load or are read: each extrinsic stage's
registers are read by the next stage, or by the memory's write, exactly in
the cycle after their gate was open, the branch metrics load exactly in the
cycle before a recursion step, every beat strobe follows a cycle with the
input link's gate open, every load of the output pass falls in a cycle with
its gate open, and the header and training gates open exactly on their
beats and while the training base loads. In copies of the RTL with one
enable weakened (the extrinsic stage 3, the branch metrics without training
steps, the output pass without ``start``, the input link without the cycles
of a couple write, N and P on half their beats, the training count one
short) each of these assertions fired in the ``workload`` run.

Surviving mutants
-----------------

The sign-off's mutants check plants one fault at a time in the RTL and runs
every bench run of the level on it. A fault that no run fails is a survivor.
We answer a survivor with a test that fails on it, never with a change to the
frozen RTL, and where no input sequence can show the fault at the ports we
write down why. The last runs were ``signoff run signoff/tdec_engine.toml
--only design,bench,mutants -j 4`` and the same for ``signoff/tdec.toml``, at
commit 7652d3d, into ``build/signoff-runs/engine_mutants`` and
``build/signoff-runs/top_mutants``. The same commands at commit 09ef5a1, before
``start_metrics``, gave the engine 93.3% and 95% with survivors 9, 10 and 90,
and the top the figures and survivors below.

======  =====================  =====================  ==============
level   all modules, 30 drawn  control logic, 20      survivors
======  =====================  =====================  ==============
engine  96.7% (29 caught)      95% (19 caught)        10, 90
top     90% (27 caught)        95% (19 caught)        7, 8, 13, 97
======  =====================  =====================  ==============

The bars are 85% and 70%. Each fault below is named as the sign-off names it.

The clock gating of commit c6c0083 moved the draw. ``signoff run
signoff/tdec_engine.toml --only lock,design,bench,coverage,mutants,equiv,crossings
-j 4`` at that commit, into ``build/signoff-runs/engine_gating``, gave the
engine 93.3% (28 of 30 caught, one other proved equivalent and one set
aside) and 95% (19 of 20), with survivors 8, 31 and 90. Fault 90 is the
same as before, now on line 229. The site of fault 10 was drawn as fault 11
and set aside by rule, and no enable of the new gates survived. In the same
run the bench passed all eleven runs with the workload's 35,527 and 33,482
cycles, and coverage reached 99.4% of lines and 98.9% of branches.

* Engine 8, ``u_step_address.offset[18]`` stuck at 0, bit 8 of the second
  stored offset (O2 + 3) mod N. Every reference waveform stores offsets
  below 256, and the engine testbench uses no other, so no engine run sets
  the bit. The own check ``check-address`` runs the address generator alone
  over random waveforms whose offsets set every bit both ways and fails on
  this fault with 3,210 of 63,504 step addresses wrong, while the RTL
  passes, at commit 08127c8 (Dehradun-TDEC own checks, Address generator).
* Engine 31, the clamp condition of the normalization stuck at 0, so that a
  stored distance of 256 or more wraps. The sign-off's ``fullscale`` run
  (seed 5) holds such distances often, but its decisions keep margins that
  the wrapped states do not reach. With seeds 15, 16 and 18 the same run
  fails on the fault with 1, 3 and 1 wrong bytes, and the RTL passes them,
  at commit 08127c8 (Dehradun-TDEC own checks, Full-scale seeds).

The top's run at the same commit, ``signoff run signoff/tdec.toml --only
lock,design,bench,coverage,mutants -j 4`` into
``build/signoff-runs/top_gating``, gave 90% and 95% with the same four
faults as before, now numbered 8, 9, 13 and 98, and the bench's
throughput of 24.69 Mb/s.

An enable held at 1 in the extrinsic unit, the branch metrics, the input
link or the output pass changes only power, so it would survive every run.
None survived in this draw, and ``check-gates`` fails on each of these, on
the header and training gates and on the beta AND held open, each in a copy
of the RTL of its own (Dehradun-TDEC own checks, Clock gates).

Engine 9, ``g_bank[1].saved[78]`` stuck at 0, bit 6 of state 9 in code 2's
saved training start, is caught by ``start_metrics``. The earlier runs missed
it. In bursts near the threshold, whose decisions hang on a few LSBs, the
saved distances mostly stay below 64, where bit 6 is clear, and in cleaner
bursts, where the bit is often set, the decisions keep margins far larger
than the fault moves. ``start_metrics`` puts both in one burst. Applied by
hand to a copy of the RTL, the fault fails ``start_metrics`` with seed 11
(3 of 12 bursts wrong) and with each of seeds 12 to 20 (1 to 5 bursts), while
the RTL passes all ten seeds, all in the simulator at commit 7652d3d. The
sign-off's run names ``start_metrics`` with seed 11 as the run that catches
it.

The other survivors change no output under any input that the interface
allows.

* Engine 10, ``~write`` stuck at 0 in the LLR memory's read enable. The
  memory then reads during each write as well, so its output shows the
  word written (the kit's model writes through), while the write enable
  and the contents are unchanged. The captured word ``llr_data`` therefore
  differs only in the cycles of a load and up to the first decode read.
  It feeds the branch metrics alone, whose values reach the recursion
  before the training start is loaded over every state, the extrinsic unit
  only in a backward step, and no other register. A load never overlaps a
  decode, because ``in_ready`` stays low from the last couple to
  ``decode_done`` and the output pass reads only the extrinsic memory.
  ``workload`` loads a burst during the previous one's output pass and
  decodes it at once, and ``backpressure`` loads with gaps.
* Engine 90, ``op[6] == OP_FORWARD`` stuck at 1 in ``save_training``, which
  leaves ``training_point[6]`` alone. The ``training_point`` pipeline has no
  reset and moves in step with ``op``, so outside a reset a set bit implies
  ``OP_FORWARD`` at the same stage. They part only when the internal reset
  clears ``op`` with a training point in flight. The stray save then comes
  within six cycles of the reset and writes bank 0, since the reset clears
  the half-iteration count, and bank 0 is read only as code 1's training
  start from half-iteration 3 on. Half-iteration 1 of every decode writes
  it at step N - 32 first, and no decode can start within six cycles of a
  reset, since a load takes at least 58 beats. ``reset`` resets the engine
  while it decodes and then decodes a burst, and ``training`` relies on the
  saved starts.
* Top 7, bit 0 of ``burst_crc`` stuck at 0 in the collector's ``mode ==
  2'd2``, which would check CRC mode 3 as CRC-32. The check moves only while
  the collector takes the bytes of a decoded burst. A decoded burst's CRC
  mode is that of a table entry which the depuncturer found valid, and an
  entry with CRC mode 3 is invalid, so its burst is dropped with error 1 and
  its order queue entry carries CRC mode 0. ``rates`` checks every CRC mode,
  passing and failing, and ``errors`` drops a burst on an entry with CRC
  mode 3.
* Top 8, ``header_first`` of ``u_engine3``'s input link without its reset.
  The strobe loads N, P and the training base and count in the address
  generator, whose registers are all cleared by the same internal reset and
  ignore the strobe while it is asserted. Its input is low during the reset, because
  ``in_ready`` is cleared. The engine's reset synchronizer releases the
  internal reset only at a clock edge, so every reset spans an edge at which
  the strobe loads 0. Only a ``test_mode`` pulse shorter than a cycle while
  ``rst_n`` is low could give a reset without an edge, and ``test_mode`` is a
  static test input. ``resets`` resets the subsystem in mid-traffic,
  ``dispatch`` loads engine 3, and the engine's ``reset`` resets an engine
  during a load and then loads it again.
* Top 13, ``dispatch_read`` stuck at 1 in buffer 0's ``dispatching``. Buffer
  0's memory is then read whenever the dispatcher points at it and the
  depuncturer does not write it, at the dispatcher's current address. A read
  leaves the contents alone. The dispatcher takes a read word only three
  cycles after a cycle with ``dispatch_read`` high, and that word comes from
  the access of that cycle, which both versions make alike. The extra reads
  change only the captured word in cycles in which it is not taken.
  ``workload``, ``order`` and ``dispatch`` fill one buffer while the other
  is dispatched.
* Top 97, ``write_valid`` of the AHB slave without its reset. The flag
  applies a write's data phase to the holding registers or the commit. Its
  input is the registered address phase, which ``hresetn`` clears, so the
  flag is 0 after the first ``hclk`` edge within a reset, as in the RTL.
  While ``hresetn`` is low the holding registers and the table are held in
  reset, so the flag changes nothing there. A reset lasts at least 200 ns
  with both clocks running, ten ``hclk`` edges, so no write survives it. Only
  an ``hresetn`` pulse with no ``hclk`` edge, which the interface rules out,
  would let an interrupted write complete after it. ``first_access`` asserts
  ``hresetn`` at every edge of a write's address and data phases.

The top bench already has twelve runs, the most that the sign-off takes, so a
test for the top would have had to go into an existing run. None was needed.

Limits of these tests
---------------------

* R14's race is a one-cycle difference between two synchronizers. RTL
  simulation moves both on the same edge, so the benches show the outcome of
  a reset in every cycle of a transfer, not the race itself. The
  qualification window is in the RTL of both crossings.
* The gap between an engine's output pass and its next load (R3) is not
  visible at the top's ports and is not printed.
* The top testbench never stalls an engine's input in mid-load, since the
  dispatcher sends a whole burst, so the dispatcher's skid path is reached
  only through its own reset cases.
* The scan shift simulation through every chain, the four-state check that
  no control output is unknown after reset, the top floorplan check and the
  layout figures are the project's own checks, described in Dehradun-TDEC
  own checks. CI runs them on the placed layouts, and ``make signoff`` runs
  them on the routed layouts. Their twelve targets, bad inputs included,
  passed on the routed engine B4 and top T5 at commit 3aa0e86 (Whole sign-off
  from a clean checkout, Own checks on the routed layouts).
* Gate-level runs of the testbenches are the sign-off command's gatesim
  check, which runs them on the synthesized and the final netlists. It
  passed on the engine's layout B4 (Engine sign-off) and the top's layout T4
  (Top sign-off), and again on B4 and T5 in the whole sign-off of both levels
  at commit 3aa0e86 (Whole sign-off from a clean checkout).
