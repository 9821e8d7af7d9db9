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

![Top level after routing, layout T4](runs/pictures/tdec_routed_t4.png)

**Both levels are signed off.** The engine's whole sign-off run on its routed
layout B4 gave SIGNOFF PASS (commit 99c90d1, [r05](runs/r05_engine_signoff.rst)),
and the top's whole run on layout T4, with the four engines as hardened
blocks, gave SIGNOFF PASS (commit d99cf33, [r06](runs/r06_top_signoff.rst)).
Flat timing across both levels with extracted parasitics is not written yet,
so spine-to-engine paths are timed against the engine's Liberty views only,
and the RTL is not frozen; both stand in [signoff/pending](signoff/pending).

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
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.906 ns, hold +0.082 ns | 99c90d1 | B4 |
| engine clock insertion and skew | within 5.1 ns and 0.7 ns over both levels | 1.391 ns mean latency, 0.091 ns skew at the engine | 99c90d1 | B4 |
| engine hold buffers | under 10% of cell area | 1.68% | 99c90d1 | B4 |
| engine static IR drop | 1.5% | 0.047% (every TopMetal1 pin taken as a source, so a lower bound) | 99c90d1 | B4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, setup +0.845 ns, hold +0.128 ns | d99cf33 | T4 |
| insertion over both levels, slow and fast | 5.1 ns | 2.508 ns, 1.083 ns | d99cf33 | T4 |
| skew over both levels, slow and fast | 0.7 ns | 0.101 ns, 0.048 ns | d99cf33 | T4 |
| engine tap spread, slow and fast | 0.1 ns | 0.014 ns, 0.005 ns | d99cf33 | T4 |
| top hold buffers | under 10% of cell area | 1.84% | d99cf33 | T4 |
| top static IR drop | 1.5% | 0.036% (pin shapes on TopMetal2 as ideal sources) | d99cf33 | T4 |
| power, typical corner, whole subsystem | | 236.4 mW | d99cf33 | T4 |
| flat timing across both levels | | not written yet | | |

The runs are recorded in [runs/runs.rst](runs/runs.rst), each with its own
record. [signoff/pending](signoff/pending) lists every open item with its
figure.

## Documents

- [doc/specification.rst](doc/specification.rst): the algorithm bit for bit, the engine schedule, the top level, clocks and resets, sizes and margins, floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, link rules, AHB registers and the outcome wherever requests meet.
- [doc/design_review.rst](doc/design_review.rst): the faults found in the plan, their fixes and the tests that cover them.
- [doc/verification.rst](doc/verification.rst): the testbenches, their runs and what they check.
- [doc/own_checks.rst](doc/own_checks.rst): the project's own checks beside the sign-off command, their limits and the bad inputs they fail on.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, the sign-off command's lock, design, bench,
coverage and mutants checks at both levels, the engine flow through placement with its
checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, the floorplan and scan targets, and equivalence of the
placed netlist with the RTL), and the early sign-off of both placed levels.
`make signoff`, outside CI, rebuilds both levels to GDS and runs the whole
sign-off of the engine, then of the top, and the project's own checks on the
routed layouts. `make bench` runs every testbench run in the simulator, `make engine-place`
and `make top-def` take each level through placement, and `make pictures`
draws both levels.

Required tools, all installed on the build machine: the sign-off command
`signoff`, which judges the design (only its SIGNOFF PASS counts as signed
off); the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), where every tool-specific command and
version lives; OpenROAD for pictures and Verilator, which the sign-off
command uses for the testbenches. The IHP SG13G2 kit is read in place from
`$PDK_ROOT`.
