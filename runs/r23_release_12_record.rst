Recorded sign-off of release 1.2's layouts
==========================================

Release 1.2 gates the engine's clocks (Dehradun-TDEC specification, Power
and RTL freeze). Its layouts were signed off in the working build on main,
both levels with ``--record``, so that runs/signoff.csv holds the rows that
the release run will compare against. The engine ran at 147573a and the top
at 702fc42, which differ only in the top's spine tap stage. Both levels
passed. The ECO derivative's edit on the new engine first chose a spare
whose output the router could not reach. With the edit of 9c2d05e, both ECO
levels were laid out and signed off with ``--record`` in a copy of the same
build, and passed. The release run from a clean checkout and the hand-off
views have not been run.

The first attempt
-----------------

The first recorded sign-off, started at f993583 on the RTL of c6c0083
(engine B8, top T9), passed the engine and failed the top's ``gatesim``,
20 of 24 items::

    fail synth/test=workload,seed=1: fails from seed1: BENCH FAIL, after: [362288.4 ns] ERROR burst 0
      (tag 61b4, entry 1) on engine 0: word 0 is 1dc1b72e, expected d9117ceb
    SIGNOFF FAIL tdec (not signed off): 29 passed; failed: gatesim

The same top netlist and engine RTL, built again outside the sign-off,
passed with zero and with all-one power-up values and failed with random
ones, while the RTL bench passed with random ones. Bound monitors showed the
engine's extrinsic writes equal in both runs and its first bytes two cycles
early. The output pass's arrival and byte counts have an asynchronous reset
but sit behind a gate that is shut in reset. Where engine 0's reset
synchronizer powered up low, its reset was held from time zero and gave no
edge, so those registers never took their reset in a two-state simulation
(design review, G2). Commit 9bd35a8 opens the gates of the output pass and
of the address generator's header and training registers in reset too. The
rebuilt bench then passed ``first_access``, ``workload`` and ``resets``
with random power-up values, and so did the sign-off's ``gatesim``.

On the new top the spine tap stage first stopped at -29 ps at the slow
corner, beyond the 25 ps limit: each cell there moves the spine by 50 to
90 ps, and the single changes at the chain's end did not reach the window.
Commit 702fc42 measures every chain of the first cell and one to three more
where the tail leaves the spine beyond half the limit, with buf_2 and buf_4
allowed. It chose buf_1, dlygate4sd1_1 and buf_4::

    slow   spine from the engines           -0.0597   -0.0043
    fast   spine from the engines           -0.0189    0.0010

Verdicts
--------

::

    PASS  mutants      2 of 2 items passed, 483 s
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=25013 ... cell_area_um2=4.4933e+05 wire_length_um=1.3138e+06 power_mw=51.161
      period_ns=9.615 setup_slack_ns=0 hold_slack_ns=0.091378 ...
    SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 2366 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
            note: each tdec_engine counts with the 51.16 mW of its own run
    figures: ... power_mw=215.14 period_ns=9.615 setup_slack_ns=0.68171 hold_slack_ns=0.14796 ... outline_aspect=0.98222
    SIGNOFF PASS tdec: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: 18 passed, 0 failed
    routed checks: 12 passed, 0 failed
    GDS checks: 3 passed, 0 failed

The engine's surviving mutants are 31 (the normalization's clamp, which
``check-fullscale-seeds`` kills) and 91 in control, which release 1.1 had
too. The top's survivors are the four of release 1.1.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run r18. The power check runs
at the typical corner with each level's workload run.

======================================  ================  ================
figure                                  release 1.1, r18  release 1.2, r23
======================================  ================  ================
engine power                            57.004 mW         51.161 mW
clock, sequential, combinational        3.19, 14.39,      3.25, 10.99,
                                        12.66 mW          10.23 mW
memories                                26.76 mW          26.70 mW
internal, switching, leakage            45.40, 11.53,     41.60, 9.48,
                                        0.077 mW          0.077 mW
top power                               238.36 mW         215.14 mW
top's own cells, in the power split     10.35 mW          10.49 mW
engines at the top's activity           51.06 to 51.62    45.15 to 45.61
                                        mW                mW
engine cells at synthesis               25,069            25,013
engine cell area, utilization           446,246 um2,      449,327 um2,
                                        54.1%             54.3%
engine hold buffers                     1.87%             2.53%
top hold buffers                        3.25%             3.01%
engine setup, slow and fast             0 at the scan     0 at the scan
                                        lockup latches    lockup latches
engine hold, slow and fast              +0.273, +0.064    +0.347, +0.091
                                        ns                ns
top setup, hold                         +0.675, +0.142    +0.682, +0.148
                                        ns                ns
engine insertion, skew (sign-off)       1.451, 0.182 ns   1.609, 0.160 ns
flat timing: insertion, skew at slow    2.619, 0.265 ns   2.766, 0.159 ns
flat timing: hold at fast               +0.046 ns         +0.077 ns
engine taps, slow and fast              0.008, 0.003 ns   0.002, 0.001 ns
spine mean from the engines, flat       -91 ps, -39 ps    -4 ps, +1 ps
engine and top drop                     0.067%, 0.155%    0.051%, 0.166%
spares                                  693 and 512,      693 and 512,
                                        check passed      check passed
======================================  ================  ================

The power split of the top (Power split by group and kind) puts the four
engines at the top's activity at 181.51 mW, so the top at its own workload
takes 192.01 mW.

The ECO derivative
------------------

On B9 the ECO's route first stopped with ``[ERROR DRT-0073] No access
point for spare26_inv_3/Y``, the spare inverter that the edit chose as the
nearest free one, 90.9 um from the flag gate ``_44541_``, whose pins had
net ``_21251_``'s Metal2 over them. Commit 9c2d05e makes the edit pass over a spare with another net's Metal2
or Via1 within a Metal2 pitch of its pins. It took spare26_inv_0, 92.3 um
from ``_44541_``, the spare of release 1.1's ECO, and both ECO layouts
routed and filled. Both sign-offs ran with ``--record`` at 9c2d05e in a
copy of the working build, after the release levels' runs above::

    PASS  frozen       22 of 22 items passed, 115 s
    PASS  goals        9 of 9 items passed, 0 s
    figures: ... cell_area_um2=4.4933e+05 wire_length_um=1.314e+06 power_mw=51.096 ... hold_slack_ns=0.091369
    SIGNOFF PASS tdec_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       3 of 3 items passed, 10 s
    figures: ... power_mw=214.89 period_ns=9.615 setup_slack_ns=0.68171 hold_slack_ns=0.14796 ...
    SIGNOFF PASS tdec_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's checks passed in the same copy, 10 of 10: its routed checks 3 of 3, the
tree compare with the engine taps and sinks within 0.002 ns of the release
levels' tree report (its limit), the layers below Metal1, and the source,
edit, frozen and record checks with their bad inputs. The tree compare read
the release levels' tree report of the routed checks above, copied into that
build.

What was not run
----------------

- The edit's new spare rule was not run again on release 1.1's B7.
- The release run from a clean checkout, and the hand-off views of B9 and
  T10.
- The port budget, correlation and fill bound tables were not made again on
  B9 and T10; they still name B7 and T8.
