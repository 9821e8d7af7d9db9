Placement of both levels
========================

Both levels were taken through detailed placement on the planned floorplan
at 9.615 ns, with scan flops swapped in, chains stitched by location, clock
gates, 5% derates and 0.3 ns of setup uncertainty, with ideal clocks. The top
was placed with the engine's LEF and slow-corner Liberty view written from the
engine's placed database. The bound is a worst setup slack of -0.48 ns (5% of
the period) at both levels.

First run (P1)
--------------

The engine met with +0.647 ns. Its worst endpoints were ``scan_out[0]`` and
the forward-metric read captures. The top missed by 0.892 ns::

    u_hclk_reset_sync.stage1/D   -0.892
    scan_out[0]                  -0.711
    scan_out[2]                  -0.708
    scan_out[6]                  -0.512
    scan_out[4]                  -0.509

* The ``hclk`` reset state crossed into ``clk`` straight from the
  ``hresetn`` port. With the 9 ns AHB input delay inside the 9.615 ns bound
  of the crossing, 0.6 ns were left for 1.5 mm of wire. The RTL now crosses a
  register that ``hresetn`` clears (``hclk_running``), so the bound starts at
  a flop beside the south pins.
* Each engine chain ends on a lockup latch that opens on the falling edge.
  The scan outputs carry 25% of the period as output delay in func mode, so
  the latch's path has about 2.1 ns. The latch of chain 0 sat beside its last
  flop in the west half of the engine, about 800 um from the port group, and
  every chain 0 failed by 0.5 to 0.8 ns. The stitching script now places both
  latches of each chain at their scan ports.

Second run (P2, 2df4160)
------------------------

=============  ============  ============  ==========  ===========  =========
level          WNS (ns)      TNS (ns)      cells       cell area    macros
=============  ============  ============  ==========  ===========  =========
engine, P1     +0.647        0             27,952      411,539      932,242
engine, P2     +0.688        0             27,765      409,428      932,242
top, P1        -0.892        -3.608        12,558      265,421      4 + 2
top, P2        +0.571        0             10,841      220,411      4 + 2
=============  ============  ============  ==========  ===========  =========

The top's P1 figures are at 16 table entries and P2's at 8. The worst
endpoints of P2::

    engine   u_recursion.second_correction[31]/D   +0.69
             u_recursion.metric[169]/D             +0.74
    top      scan_out[0]                           +0.571
             scan_out[2]                           +0.578
             u_stage_ram0.rdata[2]/D               +0.814

The engine's worst paths are now the recursion loop, as expected, with
+0.69 ns. Its utilization is 52.7%. The top's cells take about 18% of the
spine beside the staging buffers.

``signoff --early`` passes sdc, constrained and exceptions at both levels on
these DEFs.

.. image:: pictures/tdec_engine_placed_p2.png
   :width: 45%

.. image:: pictures/tdec_placed_p2.png
   :width: 45%

Not done in these runs: the clock tree, hold repair (the SRAM input pins
show -0.6 ns of hold with ideal clocks, which the delay cells of the plan
will take), routing, extraction, the fast corner and IR drop.
