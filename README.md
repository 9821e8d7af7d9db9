# Dehradun-TDEC

Dehradun-TDEC is a four-engine turbo decoder for the DVB-RCS2 return link:
the 16-state double-binary tail-biting code, log-MAP with a correction table,
eight iterations, bursts of up to 1,024 couples. It sits between a burst
demodulator (couples in on the west edge) and a packet framer (32-bit words
and a status word with the CRC verdict out on the east edge), with an AHB-Lite
slave for its waveform table. It is built in IHP SG13G2 at 104 MHz, with the
engine (`tdec_engine`) hardened once and placed four times around a
cross-shaped spine that holds the top level (`tdec`) and its two staging
buffers.

![Top level after routing, layout T11](runs/pictures/tdec_routed_t11.png)

## Status

**Main is signed off at both levels and at both ECO levels, with
`--record`, but is not a release.** After commit 58caeeb, which mends the
depuncturer's entry check (an entry whose N is a multiple of 15 is an
unknown waveform, Dehradun-TDEC design review, W1), the top was laid out
again on the same engine layout and the whole `make signoff
SIGNOFF_FLAGS=--record` ran at commit 6219da2 from an empty build folder
([Top layout T11](runs/r24_top_t11.rst)):

- **Engine (layout B9): SIGNOFF PASS**, 29 checks, 51.161 mW against the
  goal of at most 52.40 mW, hold +0.091 ns; every figure as in r23, its
  record rows unchanged.
- **Top (layout T11): SIGNOFF PASS**, 30 checks, 214.93 mW against the goal
  of at most 220.10 mW, its own cells 10.28 mW, setup +0.747 ns and hold
  +0.128 ns. The spine's registers meet the engines' within 5 ps at the
  slow corner and 3 ps at the fast one.
- Own checks 18 of 18, routed checks 12 of 12 (flat timing: hold +0.315 ns
  slow and +0.077 ns fast, skew 0.176 ns and 0.072 ns), GDS
  checks 3 of 3.
- **ECO derivative on B9 and T11: SIGNOFF PASS** at both levels with
  `--record`: engine 30 checks, `[frozen]` 22 of 22, no cell added, moved,
  removed or resized and 3 nets rerouted, 51.10 mW; top 31 checks,
  `[frozen]` 3 of 3, 214.68 mW. The ECO's checks passed, 10 of 10.

Main also holds the work of release 1.2, which gates the engine's clocks
(commits c6c0083 and 9bd35a8, Dehradun-TDEC specification, Power and RTL
freeze) and sizes the spine's tap chain in flat timing after routing. No
release run from a clean checkout has been made of it, and no hand-off
views of B9 and T11 have been written.

**Release 1.1 (commit 99d8425) is the last release.** It signs off both
levels, with spare cells, and the ECO derivative at both levels. Its top
(T8), like every top before commit 58caeeb, takes a waveform entry whose N
is a multiple of 15 as valid. Its release run, `make handoff
HANDOFF_RELEASE=1` and `make signoff SIGNOFF_FLAGS=--release` in a fresh
clone with an empty home and build folder ([Release run of
99d8425](runs/r18_release_11.rst)), gave:

- **Engine (layout B7, 693 spare cells): SIGNOFF PASS under `--release`.**
- **Top (layout T8, 512 spare cells): SIGNOFF PASS under `--release`**,
  the goals among its 30 checks (outline aspect 0.98222, inside 0.95 to
  1.05) and the record check 19 of 19.
- **ECO derivative, engine (E2) and top: SIGNOFF PASS under `--release`**
  with their `[frozen]` tables and the ECO's goals: two cells rewired and
  three nets rerouted, no cell added, moved, removed or resized, no layer
  below Metal1 changed, and the final netlist equal to the patched RTL
  (Odd-index exchange ECO).
- Own checks 12 of 12, routed checks 10 of 10, GDS checks 2 of 2 and the
  ECO's checks 5 of 5 passed. The record check passed at all four
  configurations. `make handoff HANDOFF_RELEASE=1` wrote 22 views with a
  release manifest from the clean tree ([Hand-off
  views](doc/handoff_manifest.rst)).

## Releases

Release 1.1 is commit 99d8425. It signs off the engine (B7) and the top
(T8), both with spare cells, and the ECO derivative of the exchange
convention at both levels, under `--release`, with the hand-off views of B7
and T8 from that commit. The ECO derivative's views stay in its own build
folders and are not handed off: it is ready for the case that the
convention, once checked against the standard, proves to be the odd one.
What stays open is listed below and in the release list.
Release 1.0.1 (commit 6f3e8f4) signed off B6 and T7, without spares
([Release run of 6f3e8f4](runs/r15_release_101.rst)). Release 1.0 (commit
1a87bca) signed off the engine (B5) and left the top (T6) not signed off, on
the locked outline aspect goal, which the lock has since renewed ([Release
run from a clean checkout](runs/r09_release_run.rst)). The candidate 710454a
failed its release run on the top's record check alone ([Release run of
710454a](runs/r14_release_101.rst)) and belongs to no release.

Every release, with its commit, release run, sign-off and open items, is listed in [Releases](doc/releases.rst).

The hand-off views come from `make handoff` on the routed, filled
databases: GDS, LEF, Liberty at three corners, netlists, one SPEF per
corner on the sign-off's RC (max RC at slow, nominal at typical, min RC at
fast) and stand-alone constraints of each mode, for both levels, with the manifest in
[doc/handoff_manifest.rst](doc/handoff_manifest.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). What is open is
listed below. The tool-specific layer lives in [tools/](tools/README.rst).

## Targets and results

| target | limit | measured | commit | run |
| --- | --- | --- | --- | --- |
| decoder clock, setup at the slow corner | 9.615 ns, WNS no worse than -0.48 ns at placement | engine +0.688 ns, top +0.571 ns (ideal clocks) | 2df4160 | P2 |
| burst on an idle engine, N = 1,024 | 36,000 cycles | 35,527 | d38083d | engine bench, workload |
| last couple to first output byte | 33,792 cycles | 33,482 | d38083d | engine bench, workload |
| half-iteration | 2N + 64 | T + 2N + 12 = 2,092 for N = 1,024 | d38083d | engine bench, workload |
| steady-state throughput | at least 23.6 Mb/s | 24.69 Mb/s (22.66 from the first input beat) | 99d8425 | top bench, workload, r18 |
| recursion loop alone, slow corner, scan flops, 5% OCV | 9.615 ns | +0.569 ns | b58048d | U1 |
| engine outline | 2,560,000 to 2,670,000 um2 | 2,618,000 um2 (1,700 x 1,540 um) | 99d8425 | B7, r18 |
| top outline | at most 12,230,000 um2, width over height 0.95 to 1.05 | 12,190,569 um2; 0.98222, goal passed | 99d8425 | T8, r18 |
| engine utilization, cells and macros over the core | 52%, within 4 points | 54.1%: cells without fill and decap (446,246 um2, spares included) and memories (932,242 um2) over the rows' 1,679.52 x 1,515.78 um (2,545,783 um2) in the final DEF; 52.7% over the die | 99d8425 | B7, r18 |
| cells, four engines and the top | about 78,000 | about 109,700 at synthesis (`WAVEFORM_ENTRIES` = 8) | 2df4160 | S1 |
| cells after layout, without fill, with spares | | engine 30,858 (30,165 without its 693 spares), top 12,884 (12,372 without its 512); 136,316 over both levels with the four engines (133,032 without spares); B6 and T7 held 30,170 and 12,398 | 99d8425 | B7, T8, r18 |
| spare cells, share of standard-cell area | about 1 to 2% (plan) | engine 33 islands, 8,442 um2 of 446,246 um2 (1.9%); top 32 islands, 6,038 um2 of 244,793 um2 (2.5%, 14 islands in the channel column) | 99d8425 | B7, T8, r18 |
| largest distance from a standard cell to a spare island | 240 um (plan) | engine 223.2 um, top 226.7 um (spare check) | 99d8425 | B7, T8, r18 |
| ECO of the exchange convention, engine | metal only, sign-off with `[frozen]` | SIGNOFF PASS under `--release`: 2 cells rewired (a spare inverter and the flag's NOR2), 3 nets rerouted, no cell added, moved, removed or resized; layers below Metal1 equal at both levels; taps within 0.000 ns of B7/T8 | 99d8425 | E2, r18 |
| engine mutants | 85% of 30, 70% of 20 in control | 96.7%, 95% (the bench with `start_metrics`) | 99d8425 | B7, r18 |
| top mutants | 85% of 30, 70% of 20 in control | 90%, 95% | 99d8425 | T8, r18 |
| engine coverage | 90% lines and branches | 99.4%, 98.9% | 99d8425 | B7, r18 |
| engine sign-off, release run, and its timing on the sign-off's RC | SIGNOFF PASS | SIGNOFF PASS under `--release` (r18, release 1.1); setup 0 at the scan-input lockup latches, which borrow 1.869 ns of 4.650 ns at slow, their launched paths +0.420 ns (own check); hold +0.0635 ns | 99d8425 | B7, r18 |
| engine hold buffers | under 10% of cell area | 1.87%: 830 hold buffers and delay cells, the SRAM inputs' among them, 8,326 um2 of 446,246 um2 (own check) | 99d8425 | B7, r18 |
| engine static IR drop | 1.5% | 0.067%, fed where the top's TopMetal2 straps cross its pins | 99d8425 | B7, r18 |
| top sign-off, release run, and its timing on the sign-off's RC | SIGNOFF PASS | SIGNOFF PASS under `--release` (r18, release 1.1); setup +0.675 ns, hold +0.142 ns, both modes, scan_en timed in shift | 99d8425 | T8, r18 |
| density and DRC, both levels | the kit's rules with density, no marker | passed, 590 rules at each level (release run, extra rules left out); with the extra rules, run apart on the same GDS (r17) and on the ECO's, 862 rules at each level, no marker | 99d8425 | B7, T8, E2, r18 |
| insertion over both levels, slow and fast | 5.1 ns | 2.619 ns, 1.118 ns (flat timing); 2.589 ns, 1.109 ns (tree report) | 99d8425 | T8, r18 |
| skew over both levels, slow and fast | 0.7 ns | 0.265 ns, 0.115 ns (flat timing); 0.237 ns, 0.107 ns (tree report); T7 gave 0.175 ns and 0.076 ns | 99d8425 | T8, r18 |
| engine tap spread, slow and fast | 0.1 ns | 0.008 ns, 0.003 ns | 99d8425 | T8, r18 |
| spine against engines, mean clock arrival, slow | same mean arrival | spine registers 2.306 ns against the engines' 2.393 to 2.401 ns, 87 to 95 ps early (flat timing; T7: 35 to 45 ps); not met exactly, see below | 99d8425 | T8, r18 |
| top hold buffers | under 10% of cell area | 3.25%: 749 hold buffers and delay cells, 7,947 um2 of 244,793 um2 (own check), with the capture repair between the clock domains | 99d8425 | T8, r18 |
| top static IR drop | 1.5% | 0.155%, fed at both ends of every TopMetal2 strap; with the engine's 0.067%, 0.222% over both levels | 99d8425 | T8, r18 |
| power, typical corner, whole subsystem | | 238.36 mW, of which the four engines 228.02 mW (see Power) | 99d8425 | T8, r18 |
| flat timing across both levels, both modes, slow and fast | no negative slack | setup +0.558 ns slow, +1.500 ns fast, latches judged by their borrow (largest 0.412 ns of 4.687 ns); hold +0.261 ns slow, +0.046 ns fast | 99d8425 | T8, r18 |
| scan_en in shift, flat timing, slow and fast | no negative slack | setup +25.261 ns, +27.806 ns; hold +0.748 ns, +0.266 ns | 99d8425 | T8, r18 |
| engine lockup latches alone, func, slow and fast | borrow within the open phase | 1.869 of 4.650 ns, 1.232 of 4.754 ns; launched paths +0.420 ns, +0.710 ns | 99d8425 | B7, r18 |
| top Liberty against flat timing, slow and fast | 5% or 0.05 ns | 339 figures within, at each corner | 99d8425 | T8, r18 |
| engine port budgets, top's side, flat timing, slow | no negative slack | links +1.038 ns; scan +1.433 ns (inputs) and +0.376 ns (outputs) in func mode, +2.953 ns in shift | 03bc59a | B7, T8 (port budgets) |
| antennas on the merged top GDS, the kit's deck in a stricter copy | no marker | no marker in 31 rules | 99d8425 | T8, r18 |

The runs are recorded in [runs/runs.rst](runs/runs.rst), each with its own
record. [signoff/pending](signoff/pending) lists every sign-off failure that
is accepted as open, with its figure. It is empty: every check of all four
configurations passed on release 1.1's layouts (r18) and on main's B9 and
T11 (r24).

Not run or not met, with their reasons:

- The extraction does not see fill, which lies in the GDS alone. Its bound
  on B7 and T8, with the fill as grounded metal, costs at most 147 ps of
  func setup and 25 ps of hold in flat timing at the slow corner and passes
  every bar (Fill, Timing with fill). Activ and GatPoly fill, coupling
  across an engine's outline and crosstalk are outside the bound.
- A release run leaves out the kit's extra DRC rules at both levels, as the
  sign-off command does above 10,000 cells; the ordinary runs include them.
  Run apart with `--only drc` on the GDS of B7 and T8 (r17) and of the ECO
  at both levels, they found no marker in 862 rules, the engine standing as
  a black box at the top as in every sign-off ([Release run of
  99d8425](runs/r18_release_11.rst)).
- The spares moved the placement and every repair after it. Against
  release 1.0.1 the engine's hold slack fell by 36 ps to +0.0635 ns, the
  flat skew over both levels at the slow corner grew from 0.175 ns to
  0.265 ns, and the engine's drop rose from 0.046% to 0.067%. Every bar
  holds; the causes were not traced.
- The specification asks that the spine's registers meet the engines' at
  the same mean arrival. On T8 they arrive 87 to 95 ps early at the slow
  corner (flat timing; 35 to 45 ps on T7). The tree report read them 4 ps
  late at global route and 63 ps early on the final extraction, so the
  offset comes from detailed routing and extraction after the spine's tap
  delay was sized (Release run of 99d8425). Flat timing holds it in every
  figure above. The top flow's spine tap stage, after detailed routing,
  now sizes the chain again in flat timing and fails beyond 25 ps at either
  corner. On a copy of T8 it added one `sg13g2_buf_1` and left the spine
  1.0 ps early at the slow corner and 0.9 ps at the fast one ([Spine tap
  stage on T8](runs/r21_spine_tap.rst)). On main's top T11 it left the
  spine 5 ps late at the slow corner and 3 ps early at the fast one, and
  T11 is signed off (r24), but release 1.1 stays on T8 until a release is
  cut from main.
- The top's spares take 2.5% of its standard-cell area, above the plan's
  guide of 1 to 2%, because the channel column between the engines holds
  14 of its 32 islands (Dehradun-TDEC specification, Spare cells).
- The hold-buffer shares count every delay cell as a hold buffer, the
  SRAM inputs' delay cells among them, as the own check does; the final
  stage's timing report counts only the cells that hold repair names, and
  gives 1.74% and 3.02% (r13), which the README gave until release 1.0.1.
- The engine's scan inputs give the top 55% of the period and its scan
  outputs 37% in func mode, and 37.5% each way in shift, which the top
  keeps by at least +0.376 ns on B7 and T8 (Dehradun-TDEC specification,
  Port budgets).
  The layout is built against the same shares. In func mode the input
  lockup latches borrow at the engine's own level, so its sign-off shows
  zero setup slack at their data pins; the paths they launch keep
  +0.420 ns at slow (engine alone).
- Shift and capture assume that the tester drives `clk` and `hclk` in phase
  from one 25 MHz clock (Dehradun-TDEC integration notes, Test).
- The flow times with the kit's cell Liberty and the sign-off with the
  platform's copy of an older revision, which is up to 140 ps kinder on the
  engine's listed paths and 219 ps at the top on B7 and T8; the flow is never kinder than the sign-off on any
  listed path ([Flow timing against sign-off](doc/generated/correlation.rst)).
- The duplicates tool still pairs a few short runs of plain commands in
  the two levels' stage scripts, the engines' four instances in the top's
  RTL (a generate loop would rename them away from `u_engine0` to
  `u_engine3`), the three SRAM wrappers, and a few testbench tasks that
  the sign-off testbenches and the own checks' benches both hold. The RTL
  pairs stay because the RTL is frozen; the testbench pairs were not merged.
  A shared task for the engine tests' "send every burst, then drain" loop
  passed the testbench's own runs unchanged, but the sign-off's simulator
  refused its fixed-size array passed as a queue argument, so it was taken
  out again.
- The cell count is about 109,700 at synthesis against the plan's 78,000,
  although the engine's area matches the plan. `WAVEFORM_ENTRIES` is 8, the
  accepted size nearest the plan, and every accepted size is above it
  (First synthesis and table size).
- The drop of both levels together is a sum of two runs, not one analysis
  of both grids.
- The top's sign-off power takes each engine at the 57.00 mW of the
  engine's own workload run. The engine's power check run with the top's
  bench gives 51.06 to 51.62 mW for the four engines, 215.7 mW for the
  subsystem (see Power); the signed-off figure is the larger.
- The tree report composes each engine's own arrivals with its tap, and
  reads the engines' mean up to 0.032 ns off flat timing at the slow
  corner; flat timing is the measure.
- The A and B exchange convention and the permutation formula are an open
  item of the specification (Dehradun-TDEC specification, Permutation and
  Open items). We assume that the second encoder's couple j is natural couple
  pi(j) = (P j + Q(j mod 4) + 3) mod N, with the offsets Q(r) of that
  section, and that A and B are exchanged in the couples of even natural
  index. If the DVB-RCS2 lower-layers standard differs in either, every
  burst from a real demodulator decodes to wrong bits and fails its CRC,
  while every test here still passes, because the model, the RTL and the
  testbenches share the convention. Vectors from the standard's reference,
  or a burst from a compliant encoder, run through the model and the engine
  testbench would settle it. For the exchange the ECO derivative is ready:
  the odd-index convention in metal alone, signed off at both levels
  (Odd-index exchange ECO). A change of the permutation formula would need
  an RTL change.
- The surviving mutants of the sign-off's mutants check (two in the engine,
  four at the top) are each argued to be invisible at the ports, with the
  test that shows the surrounding behaviour (Dehradun-TDEC verification,
  Surviving mutants); the arguments are not proved. The engine run
  `start_metrics` kills the third engine survivor.
- The ECO derivative's views are not part of the hand-off. It waits for
  the exchange convention's confirmation, and `make signoff` rebuilds and
  signs it off with every release.

## Power

The sign-off's power check takes each level's final netlist with its
extracted parasitics at the typical corner (1.20 V, 25 C) in func mode, and
the activity of every pin from the level's `workload` testbench run with
seed 1 (the `[power]` setting of both sign-off configurations). The
engine's run decodes two bursts of 1,024 couples at rate 1/3 in 70,257
cycles, and the top's run twelve bursts in 112,960 cycles of `clk` and
54,305 of `hclk`. The release run r18 at commit 99d8425 (release 1.1) gave, in mW (from
`make power-split`; the committed [Power
split](doc/generated/power_split.rst) now holds main's B9 and T11, r24):

| level | clock | sequential | combinational | macro | pad | total | of which leakage |
| --- | --- | --- | --- | --- | --- | --- | --- |
| engine (B7) | 3.19 | 14.39 | 12.66 | 26.76, its four memories | 0 | 57.00 | 0.08 |
| top (T8) | 3.00 | 6.59 | 0.30 | 228.47: four engines 228.02, two staging memories 0.46 | 0 | 238.36 | 0.07, the engines' leakage not included |

At the top each engine counts with the 57.00 mW of its own run, as the
sign-off command does for a hardened block, so the engines stand at the
activity of the engine bench. `make engine-power-in-top` runs the engine's
power check again with the top's bench, once for each instance, on the same
layout: at the activity that they have in the top's workload the engines
take 51.268, 51.622, 51.399 and 51.056 mW (`u_engine0` to `u_engine3`, 9.4 to
10.4% below their own bench, all of it in the sequential, combinational
and memory groups), 205.35 mW together, and the subsystem 215.7 mW in place
of the signed-off 238.36 mW (run on the layout of r18 at commit 03bc59a).
The top's own cells, its clock tree and staging memories included, take
10.35 mW. The activity comes from a run without cell delays, so glitch
power is left out.

On main's gated engine B9 and top T11 (r24 at commit 6219da2, Power split)
the engine takes 51.161 mW (clock 3.25, sequential 10.99, combinational
10.23, memories 26.70) and the top 214.927 mW, of which its own cells
10.283 mW; at the top's activity the engines take 45.152 to 45.608 mW, and
the subsystem 191.80 mW.

Split by unit (Power by unit; Power of release 1.1 by unit and pipeline
stage, r19), the engine's 57.00 mW are 28.56 mW in the memories, 10.57 mW
in the extrinsic unit, 6.87 mW in the recursion and 3.19 mW in the clock
tree. The clock gates and the isolation that the next release plans would
save 6.10 to 7.34 mW, which brings the engine to 49.67 to 50.91 mW against
the target of 52.40 mW (Dehradun-TDEC specification, Power). The gated
engine's first layout takes 51.00 mW in the sign-off's power check alone,
5.61 mW of it in the extrinsic unit, and the gates and the isolation saved
6.07 mW of the measures' power (Power by unit of the gated engine; Power of
the gated engine by unit and pipeline stage, r20, RTL of f961d69). The
top's power check of the same RTL counted its engines at 0 mW, so the top
was not split.

## Documents

- [Dehradun-TDEC specification](doc/specification.rst): the algorithm bit for bit, the engine schedule, the top level, clocks and resets, sizes and margins, floorplan and clocking.
- [Dehradun-TDEC interface](doc/interface.rst): ports, link rules, AHB registers and the outcome wherever requests meet.
- [Dehradun-TDEC design review](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them.
- [Dehradun-TDEC verification](doc/verification.rst): the testbenches, their runs and what they check.
- [Dehradun-TDEC own checks](doc/own_checks.rst): the project's own checks beside the sign-off command, their limits and the bad inputs they fail on.
- [Fill](doc/fill.rst): what the fill stage draws at each level, its keep-outs and the densities it reaches.
- [Dehradun-TDEC integration notes](doc/integration.rst): the subsystem as a hardened block of the chip, with its outline, pins, layers, supply, clocks, resets, scan, constraints and open items.
- [Releases](doc/releases.rst): each release with its commit, release run, what it signs off and what stays open.
- [Flow timing against sign-off](doc/generated/correlation.rst): the flow's ten worst paths and the sign-off's at each level, with each difference split by cause, a generated file that `make correlation` writes.
- [Fill bound](doc/generated/fill_bound.rst): both levels timed with their fill as grounded metal, a generated file that `make fill-bound` writes (method in Fill, Timing with fill).
- [Power split](doc/generated/power_split.rst): the power check's split by group, kind and macro at both levels, a generated file that `make power-split` writes from the sign-off output folders.
- [Power by unit](doc/generated/power_units.rst): the power check's split by unit, register group and extrinsic stage at both levels, with each group's enable counted in the workload runs and the savings of the planned clock gates, a generated file that `make power-units ENABLES_RELEASE=1.1` writes for release 1.1.
- [Power by unit of the gated engine](doc/generated/power_units_12.rst): the same split of the gated engine, with the share of cycles in which each clock gate is open, a generated file that `make power-units` writes.
- [Hand-off views](doc/handoff_manifest.rst): the views that chip integration receives from `make handoff`, with their sizes and hashes, a generated file that `make handoff` writes as `build/handoff/MANIFEST.rst` and that is committed as a copy of it.
- [Odd-index exchange ECO](eco/README.rst): the patches of a derivative that exchanges A and B in the couples of odd natural index, applied to a copy of the sources, and its make targets.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutants checks at both levels, the engine flow through placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, the floorplan and scan targets, and equivalence of the
placed netlist with the RTL), the early sign-off of both placed levels, the
project's own checks on the placed layouts, and then both levels through
routing with flat timing across both levels, the tree report and the check
of the top's Liberty views against flat timing (`make routed-checks`), each
own check with its bad inputs. The sign-off of function of each level runs
beside the layout steps, which follow one another, and each step writes its
output to its own log in `build/ci`. `.ci/run` in a clean clone of 60185a9,
the commit that names release 1.1 and holds its design inputs, with an
empty home folder ended with "ci: 7 passed, 0 failed" after 462 s; earlier
clean clones took 706 s (fb84c84, beside other runs) and 646 s (35d4349),
and 23 and 29 minutes (29fb73f and c2f0d79) when the steps ran one after
another on 4 threads.
`make signoff`, outside CI, rebuilds both levels to the filled GDS and runs
the whole sign-off of the engine, then of the top, the project's own checks
on the routed layouts and the antenna check on the filled top GDS
(`make gds-checks`), and then builds the ECO derivative on those layouts,
signs off its engine and top and runs its checks (`make eco-checks`); in
the release run of 99d8425, after `make handoff` (20 minutes from an empty
build folder), it took 146 minutes with `SIGNOFF_THREADS=12` (r18). `SIGNOFF_THREADS` gives the sign-off command more cores while
the layouts stay on `THREADS`.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv, and
`SIGNOFF_FLAGS=--release` applies the release bars.
`make handoff` builds both levels through their fill stages and writes
what chip integration receives into `build/handoff`: for each level the
GDS, a LEF abstract, Liberty views at the slow, typical and fast corners,
the netlist, the extracted parasitics and the constraints of each mode with
every value resolved, each constraints file checked to read on its own, and
a manifest with sizes and hashes. Beyond the final stages it took 15 s at
commit 2ab260e. `make handoff HANDOFF_RELEASE=1` writes a release manifest,
and stops before it builds anything while the tree has uncommitted or
untracked files.
`make power-split` writes the Power split from the sign-off output folders
in `build/signoff`, or from those that `POWER_ENGINE_SIGNOFF` and
`POWER_TOP_SIGNOFF` name, with the run named in `POWER_RUN`. It fails on a
missing group or a line that it cannot read, as `make power-split-bad-group`
and `make power-split-bad-line` show on broken copies of the engine's
reports. `make engine-power-in-top` runs the sign-off's power check of the
engine once for each of its four instances with the top's bench in place of
the engine's own (the engine's configuration takes its design description
from the variable `engine_design`, which `-D` sets), and `make power-split
POWER_IN_TOP=1` adds those runs to the split; it fails on a run whose
workload is not the top's, as `make power-split-bad-in-top` shows with the
engine's own run. `make power-units` copies what it reads from both sign-off
output folders into `build/power_units`, counts every register group's and
clock gate's enable in RTL runs of each level's workload bench with a bind
file beside the RTL (`make enables`, `tests/enables`), and writes Power by
unit of the gated engine. `ENABLES_RELEASE=1.1` takes release 1.1's bind
file and the RTL of 99d8425 instead, and writes Power by unit, and
`POWER_UNITS_LEVELS=tdec_engine` splits the engine alone. It fails on a
sign-off folder that lacks a file it reads, a top whose engines carry no
power of their own run, an instance that the power check does not list, a
netlist line that it cannot read, a count over other cycles than the power
check's, a clock gate without a count and rows that do not add up, as `make
power-units-bad-instance`, `power-units-bad-line`, `power-units-bad-count`,
`power-units-bad-gate` and `power-units-bad-sum` show (the same
`POWER_UNITS_LEVELS` as the run they break).
`make correlation` times both final layouts step by step from the flow's
timing session to the sign-off's inputs and writes the path-by-path
comparison to [Flow timing against sign-off](doc/generated/correlation.rst)
([Flow timing against sign-off on B5 and T6](runs/r12_correlation.rst)).
`make bench` runs every testbench run in the simulator, `make engine-place`
and `make top-def` take each level through placement, and `make pictures`
draws both placed levels.

Required tools, all installed on the build machine:

- the sign-off command `signoff`, which judges the design, and only its
  SIGNOFF PASS counts as signed off
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), where every tool-specific command
  and version lives
- KLayout, which streams each level's GDS, merges the kit's layouts and
  the engine's GDS into it, draws the fill and runs the kit's antenna deck
- OpenROAD, for the pictures
- Verilator, which the sign-off command uses for the testbenches
- Python 3, for the own checks' scripts and the hand-off manifest

The IHP SG13G2 kit is read in place from `$PDK_ROOT`.
