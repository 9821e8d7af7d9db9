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
                 outside it and the counters read 0 at once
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
errors           unknown waveform, invalid entry, short and long bursts, stray
                 beats, unmapped addresses, and the three counters over AHB,
                 past bit 14 of DROPPED and DISCARDED
backpressure     R15: random ``dout_ready`` and gaps in ``cin_valid``; eight
                 bursts held with ``dout_ready`` low, then a dropped burst that
                 must wait for room in the order queue
===============  ===============================================================

RTL assertions check that the order queue is never pushed when full, that
the dispatcher never gives an engine a third burst and that the extrinsic
memory is never read and written at one address in one cycle.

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
