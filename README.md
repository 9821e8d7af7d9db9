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

![Top level after routing, layout T5](runs/pictures/tdec_routed_t5.png)

**Both levels are signed off.** `make signoff` in a clean checkout of
commit 3aa0e86 rebuilt both levels to GDS and gave SIGNOFF PASS for the
engine (layout B4) and for the top (layout T5, the four engines as hardened
blocks), and every own check of that commit passed on the routed layouts,
flat timing across both levels and the tree report among them
([Whole sign-off from a clean checkout](runs/r07_clean_signoff.rst)). The
RTL is frozen at commit 66ee934 (Dehradun-TDEC specification, RTL freeze),
and a later RTL change needs a reason from a report, a review or a failing
test. [signoff/pending](signoff/pending) holds one accepted failure, the
top's outline aspect goal (see below).

## Targets and results

| target | limit | measured | commit | run |
| --- | --- | --- | --- | --- |
| decoder clock, setup at the slow corner | 9.615 ns, WNS no worse than -0.48 ns at placement | engine +0.688 ns, top +0.571 ns (ideal clocks) | 2df4160 | P2 |
| burst on an idle engine, N = 1,024 | 36,000 cycles | 35,527 | d38083d | engine bench, workload |
| last couple to first output byte | 33,792 cycles | 33,482 | d38083d | engine bench, workload |
| half-iteration | 2N + 64 | T + 2N + 12 = 2,092 for N = 1,024 | d38083d | engine bench, workload |
| steady-state throughput | at least 23.6 Mb/s | 24.69 Mb/s (22.66 from the first input beat) | dff9ba4 | top bench, workload |
| recursion loop alone, slow corner, scan flops, 5% OCV | 9.615 ns | +0.569 ns | b58048d | U1 |
| engine utilization | 52% | 52.7% | 2df4160 | P2 |
| cells, four engines and the top | about 78,000 | about 109,700 at synthesis (`WAVEFORM_ENTRIES` = 8) | 2df4160 | S1 |
| engine mutants | 85% of 30, 70% of 20 in control | passed | d38083d | sign-off, mutants |
| top mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | a05449b | sign-off, mutants |
| engine coverage | 90% lines and branches | passed | d38083d | sign-off, coverage |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.906 ns, hold +0.082 ns | 3aa0e86 | B4, r07 |
| engine clock insertion and skew | within 5.1 ns and 0.7 ns over both levels | 1.391 ns mean latency, 0.091 ns skew at the engine | 3aa0e86 | B4, r07 |
| engine hold buffers | under 10% of cell area | 1.68% | 3aa0e86 | B4 |
| engine static IR drop | 1.5% | 0.048%, fed where the top's TopMetal2 straps cross its pins | 3aa0e86 | B4, r07 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.855 ns, hold +0.140 ns | 3aa0e86 | T5, r07 |
| insertion over both levels, slow and fast | 5.1 ns | 2.387 ns, 1.035 ns (flat timing); 2.356 ns, 1.026 ns (tree report) | 3aa0e86 | T5, r07 |
| skew over both levels, slow and fast | 0.7 ns | 0.101 ns, 0.063 ns (flat timing); 0.106 ns, 0.054 ns (tree report) | 3aa0e86 | T5, r07 |
| engine tap spread, slow and fast | 0.1 ns | 0.014 ns, 0.005 ns | 3aa0e86 | T5, r07 |
| spine against engines, mean clock arrival, slow and fast | same mean arrival | spine 2.196 ns against engines 2.190 to 2.205 ns; 0.923 ns against 0.943 to 0.948 ns (flat timing) | 3aa0e86 | T5, r07 |
| top hold buffers | under 10% of cell area | 1.84% | 3aa0e86 | T5 |
| top static IR drop | 1.5% | 0.036% (pin shapes on TopMetal2 as ideal sources); with the engine's 0.048%, at most 0.084% over both levels | 3aa0e86 | T5, r07 |
| power, typical corner, whole subsystem | | 236.4 mW | 3aa0e86 | T5, r07 |
| flat timing across both levels, both modes, slow and fast | no negative slack | setup -0.000 ns (a lockup latch that borrows exactly), register paths +0.72 ns; hold +0.294 ns slow, +0.106 ns fast | 3aa0e86 | T5, r07 |

The runs are recorded in [runs/runs.rst](runs/runs.rst), each with its own
record. [signoff/pending](signoff/pending) lists every sign-off failure that
is accepted as open, with its figure.

Not run or not met, with their reasons:

- The kit's extra DRC rules and its density rules are not part of the
  sign-off configuration (the extra rules are left out at this size, as at
  a release), and no metal fill is drawn. A trial with density added failed
  on B4 at minimum density on Activ, Metal1 to Metal5 and TopMetal1 (Whole
  sign-off from a clean checkout, Not run), so a fill step is open at both
  levels.
- The cell count is about 109,700 at synthesis against the plan's 78,000,
  although the engine's area matches the plan. `WAVEFORM_ENTRIES` is 8, the
  accepted size nearest the plan, and every accepted size is above it
  (First synthesis and table size).
- The drop of both levels together is a sum of two runs, not one analysis
  of both grids.
- The extraction rules hold one nominal corner, so the hand-off gives one
  extraction of each level for every corner, where the sign-off command
  scales its capacitance for max and min RC (Hand-off views, Notes).
- The tree report composes each engine's own arrivals with its tap, and
  reads the engines' mean 0.03 ns earlier than flat timing at the slow
  corner; flat timing is the measure.
- The locked outline aspect goal of the top divides two figures that no
  check of a block run measures, so it errors on every run and stands in
  signoff/pending as accepted. The ratio that it would judge, read from the
  final DEF, lies inside its bound (Dehradun-TDEC integration notes,
  Outline).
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
  testbench would settle it. A change would reach the model as well as the
  engines' stepping and exchange and the depuncturer's writes, which are
  frozen RTL.

## Documents

- [Dehradun-TDEC specification](doc/specification.rst): the algorithm bit for bit, the engine schedule, the top level, clocks and resets, sizes and margins, floorplan and clocking.
- [Dehradun-TDEC interface](doc/interface.rst): ports, link rules, AHB registers and the outcome wherever requests meet.
- [Dehradun-TDEC design review](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them.
- [Dehradun-TDEC verification](doc/verification.rst): the testbenches, their runs and what they check.
- [Dehradun-TDEC own checks](doc/own_checks.rst): the project's own checks beside the sign-off command, their limits and the bad inputs they fail on.
- [Dehradun-TDEC integration notes](doc/integration.rst): the subsystem as a hardened block of the chip, with its outline, pins, layers, supply, clocks, resets, scan, constraints and open items.
- [Hand-off views](doc/handoff_manifest.rst): the views that chip integration receives from `make handoff`, with their sizes and hashes, a generated file that `make handoff` writes as `build/handoff/MANIFEST.rst` and that is committed as a copy of it.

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
own check with its bad inputs.
`make signoff`, outside CI, rebuilds both levels to GDS and runs the whole
sign-off of the engine, then of the top, and the project's own checks on the
routed layouts; in a clean checkout it took 44 minutes on 4 threads (Whole
sign-off from a clean checkout).
`make handoff` builds both levels through their final stages and writes
what chip integration receives into `build/handoff`: for each level the
GDS, a LEF abstract, Liberty views at the slow, typical and fast corners,
the netlist, the extracted parasitics and the constraints of each mode with
every value resolved, each constraints file checked to read on its own, and
a manifest with sizes and hashes. Beyond the final stages it took 15 s at
commit 2ab260e. `make bench` runs every testbench run in the simulator, `make engine-place`
and `make top-def` take each level through placement, and `make pictures`
draws both placed levels.

Required tools, all installed on the build machine:

- the sign-off command `signoff`, which judges the design, and only its
  SIGNOFF PASS counts as signed off
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), where every tool-specific command
  and version lives
- KLayout, which streams each level's GDS and merges the kit's layouts and
  the engine's GDS into it
- OpenROAD, for the pictures
- Verilator, which the sign-off command uses for the testbenches
- Python 3, for the own checks' scripts and the hand-off manifest

The IHP SG13G2 kit is read in place from `$PDK_ROOT`.
