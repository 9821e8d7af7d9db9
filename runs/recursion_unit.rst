Recursion unit alone
====================

The state-metric recursion (``tdec_recursion``) is the one loop of the engine
that pipelining cannot split, so we timed it alone before the rest of the
engine was written. The run is repeated by ``make -f tools/recursion_unit.mk``
and leaves its reports in ``build/engine_rtl/unit/reports``.

Setup
-----

* Synthesis at the slow corner (1.08 V, 125 C) with the kit's technology LEF,
  every register mapped to the flop that has a scan twin.
* Each flop is then replaced by ``sg13g2_sdfrbpq_1`` with its scan enable
  tied low, so that the loop carries the scan flop's clock to output and
  setup.
* The router places the unit alone at 55% utilization, timing-driven, which
  also repairs slew and load, and estimates the wires from the placement.
* Timing at 9.615 ns with 0.3 ns of setup uncertainty and derates of 0.95 and
  1.05 on cells and nets. Clocks are ideal. The unit's inputs are launched as
  by a scan flop, 0.55 ns after the edge.

Result
------

The loop meets with 0.569 ns. The worst path runs from one state's metric
through its candidate sum, both max-star levels and the correction table into
a second-level correction flop, 43 cells deep::

    Startpoint: metric[22]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: second_correction[25]$_SDFF_PP0_
       0.433    0.433 ^ metric[22]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
                8.391   data arrival time
      -0.300    9.315   clock uncertainty
      -0.355    8.960   library setup time
                0.569   slack (MET)

Hold has 0.285 ns and the unit has no slew, load or fanout violation. The unit
synthesizes to 10,002 cells (240 flops, 107,231 um2). Placement added 382
buffers and inverters.

What was changed
----------------

The first version was the direct form of the loop. It had a direction mux in
front of every candidate adder (predecessors in the forward pass, successors
in the backward pass, 64 metrics and 48 branch metrics), two full max-star
levels with the correction added after each, and the start select. It met at 0.34 to 0.43 ns on the loop, but the direction select, with
a fanout of about 1,400, left only 0.08 to 0.13 ns, and the unit took 11,800
cells.

Two changes followed.

* The backward pass runs on the forward wiring. With the states held in the
  order of a fixed linear involution, the predecessors of each register
  position are the successors of the state that it holds, with the symbol
  pairs {0, 1} and {2, 3} of the four-way max-star kept. Only the branch
  metric table is reordered, before its register. Max-star is commutative,
  so the result is exact. This removed every mux from the loop.
* Both corrections are carried. The first-level correction of the winner and
  the second-level correction are stored beside the metric and added into the
  next step's candidate sum as small operands, and the second-level compare
  takes the first-level corrections as operands. No adder follows a compare.

Synthesis spends all spare time on area, and in these runs its wire estimate
came out up to 0.5 ns short of the placed loop, so that one draw of the
carried version missed by 0.25 ns. The unit is therefore built with 0.8 ns of
setup uncertainty and timed with the specification's 0.3 ns.

=====================================================  ==========  ========  ===========  ===========
version                                                synthesis   cells     loop slack   worst slack
                                                       setup (ns)            (ns)         (ns)
=====================================================  ==========  ========  ===========  ===========
direction mux, full max-star per level                 0.3         11,808    +0.376       +0.075
same, two other synthesis seeds                        0.3         11,693    +0.341       +0.129
                                                                   11,824    +0.428       +0.103
forward wiring, corrections carried                    0.3         9,911     +0.419       +0.419
same, two other synthesis seeds                        0.3         10,114    -0.252       -0.252
                                                                   10,106    -0.178       -0.178
same, built with 0.8 ns (this run)                     0.8         10,002    +0.569       +0.569
same, two other synthesis seeds                        0.8         9,996     +0.675       +0.675
                                                                   9,959     +0.497       +0.497
=====================================================  ==========  ========  ===========  ===========

Built for speed rather than area, synthesis put the first version's period at
7.14 ns and the second's at 6.21 ns. A placement that was not timing-driven
left the carried version, built at 0.3 ns, at -0.526 ns, because nothing
repaired its slew.

Not checked
-----------

* The clock tree. Clocks are ideal, so skew and insertion come on top.
* Extraction. The wires are placement estimates from the kit's layer values.
* The fast corner and hold beyond the placed estimate.
* Placement beside the rest of the engine. The unit was placed alone, and
  synthesis seeds alone moved the loop by about 0.3 ns.
