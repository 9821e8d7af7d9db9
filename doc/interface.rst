Dehradun-TDEC interface
=======================

This is what the subsystem shows at its ports and registers. The algorithm,
the burst and status formats and the reset behaviour are defined in the
Dehradun-TDEC specification, and are referred to here by section.

Ports of ``tdec``
-----------------

=====================  =====  ======  ====================================================
port                   dir    clock   function
=====================  =====  ======  ====================================================
``clk``                in             decoder clock, 104 MHz
``rst_n``              in             decoder reset, active low, asynchronous assertion
``hclk``               in             AHB fabric clock, 50 MHz, asynchronous to ``clk``
``hresetn``            in     hclk    AHB reset, active low, released synchronously
``cin_valid``          in     clk     couple input beat valid
``cin_ready``          out    clk     couple input can take a beat
``cin_sop``            in     clk     the beat is a burst descriptor
``cin_data[29:0]``     in     clk     descriptor or six packed soft values
``dout_valid``         out    clk     output word valid
``dout_ready``         in     clk     the framer takes the word
``dout_last``          out    clk     the word is a status word
``dout_data[31:0]``    out    clk     payload or status word
``ahb_hsel``           in     hclk    AHB-Lite slave select
``ahb_haddr[11:0]``    in     hclk    byte address
``ahb_htrans[1:0]``    in     hclk    transfer type, NONSEQ and SEQ are taken
``ahb_hwrite``         in     hclk    write
``ahb_hsize[2:0]``     in     hclk    ignored, every access is a word access
``ahb_hburst[2:0]``    in     hclk    ignored
``ahb_hprot[3:0]``     in     hclk    ignored
``ahb_hwdata[31:0]``   in     hclk    write data
``ahb_hready``         in     hclk    the previous transfer has ended
``ahb_hrdata[31:0]``   out    hclk    read data
``ahb_hreadyout``      out    hclk    this slave ends its transfer
``ahb_hresp``          out    hclk    always 0 (OKAY)
``test_mode``          in             test mode, holds internal resets inactive
``scan_en``            in             scan shift enable
``scan_in[10:0]``      in             scan chain inputs
``scan_out[10:0]``     out            scan chain outputs
=====================  =====  ======  ====================================================

Chains 0 to 7 pass through the engines (``scan_in[2e+c]`` to chain c of
engine e). Chains 8 and 9 are the top's ``clk`` chains and chain 10 its
``hclk`` chain.

Ports of ``tdec_engine``
------------------------

=====================  =====  ====================================================
port                   dir    function
=====================  =====  ====================================================
``clk``                in     decoder clock
``rst_n``              in     decoder reset, synchronized inside the engine
``in_valid``           in     input beat valid
``in_ready``           out    the engine takes input beats
``in_data[29:0]``      in     header beat or couple word
``out_valid``          out    output byte valid
``out_ready``          in     the collector takes the byte
``out_data[7:0]``      out    four decisions
``test_mode``          in     test mode
``scan_en``            in     scan shift enable
``scan_in[1:0]``       in     scan chain inputs
``scan_out[1:0]``      out    scan chain outputs
=====================  =====  ====================================================

Input beats of a burst, in order:

==============  =====================================================
beat            bits
==============  =====================================================
header 0        [10:0] N, [20:11] P, [29:21] zero
header 1        [9:0] O1, [19:10] O2, [29:20] O3
couple k        LLR memory word of couple k, as staged (bits 29:0)
==============  =====================================================

The engine sends N/4 bytes per burst and keeps ``in_ready`` as the
specification's schedule states (Dehradun-TDEC specification, Schedule). After
``rst_n`` rises, ``in_ready`` stays low for at least two ``clk`` cycles (the
synchronizer and the registered ready) and is high within eight in idle. After
the last couple of a load it stays low until the decode has run its sixteen
half-iterations, and it is high from the cycle after the first output byte is
valid.

Link rules
----------

These hold for the couple input, the decoded output and both engine links.

* A beat transfers in a cycle in which valid and ready are both high at the
  boundary.
* The sender drives valid and data from registers and holds both until the
  beat transfers. It may use the ready that it receives, unregistered, to
  decide whether its output register advances in that cycle.
* The receiver drives ready from a register and takes the beat in every cycle
  in which valid and ready are high. It may lower ready at any time.
* Valid never depends on ready in the same cycle.

The top accepts at most one couple every two cycles on ``cin_*``, and paces
``cin_ready`` to that: a beat holds one couple at rate 1/3 and up to three at
rate 7/8. Inside the subsystem, every link takes a beat in every cycle.

AHB registers
-------------

Offsets are byte addresses on ``ahb_haddr``. Bits 1:0 and ``ahb_hsize`` are
ignored, so every access reads or writes a whole word. Writes are taken with
no wait state, and every read other than a counter read takes two. Addresses
not listed read as 0 and ignore writes, and ``ahb_hresp`` is always OKAY.
Bits outside the listed fields of HOLD0 to HOLD2 and of the table words are
not stored and read as 0.

================  ======  ==========================================================
offset            access  contents
================  ======  ==========================================================
0x000 INFO        R       [5:0] ``WAVEFORM_ENTRIES``
0x010 HOLD0       RW      [10:0] N, [25:16] P
0x014 HOLD1       RW      [9:0] O1, [19:10] O2, [29:20] O3
0x018 HOLD2       RW      [2:0] p, [14:8] Y mask, [22:16] W mask, [25:24] CRC mode
0x01C COMMIT      W       [4:0] entry number. Copies HOLD0 to HOLD2 into the entry
                          in one ``hclk`` cycle. A number not below
                          ``WAVEFORM_ENTRIES`` is ignored. Reads 0.
0x020 DONE        R       [15:0] status words sent, [31] snapshot taken
0x024 DROPPED     R       [15:0] bursts dropped, [31] snapshot taken
0x028 DISCARDED   R       [15:0] input beats discarded, [31] snapshot taken
0x400 + 16e       R       entry e in the HOLD0 layout
0x404 + 16e       R       entry e in the HOLD1 layout
0x408 + 16e       R       entry e in the HOLD2 layout
================  ======  ==========================================================

CRC modes: 0 none, 1 CRC-16, 2 CRC-32. An entry e not below
``WAVEFORM_ENTRIES`` reads 0, and so does 0x40C + 16e.

DONE, DROPPED and DISCARDED are ``clk`` counters, 16 bits wide, wrapping,
cleared by ``rst_n``. A read of one takes a snapshot over the crossing and
holds ``ahb_hreadyout`` low until it ends, at most ten ``hclk`` cycles. If the
``clk`` domain is in reset when the read arrives, or enters reset before the
answer is taken, the read ends with 0x00000000, with no wait state once the
``hclk`` side sees the reset (at most three ``hclk`` cycles after ``rst_n``
falls), and otherwise within five ``hclk`` cycles of the assertion. Bit 31
tells the two apart. HOLD0 to HOLD2 and the table are cleared by ``hresetn``.

Where requests meet
-------------------

=============================================  ===============================================
case                                           outcome
=============================================  ===============================================
commit while a burst fetches the same entry    the fetch gets the whole old entry or the whole
                                               new one; in the same ``hclk`` cycle, the old one
HOLD write and commit                          the commit copies the holding registers as the
                                               writes before it left them
counter read while the counter counts          the snapshot takes the value of the cycle in
                                               which the request is seen, before that cycle's
                                               increment
counter read during ``rst_n``, or when         ends with 0x00000000, with no wait state once
``rst_n`` asserts during the snapshot          the ``hclk`` side sees the reset (at most three
                                               ``hclk`` cycles after ``rst_n`` falls), and
                                               otherwise within five ``hclk`` cycles of the
                                               assertion
AHB transfer during ``hresetn``                none is taken; ``ahb_hreadyout`` is high and
                                               ``ahb_hrdata`` is 0
first transfer after ``hresetn`` rises         taken, with no wait state for a write
descriptor during ``hresetn``, or a fetch      the burst is dropped with error 3, whatever
that ``hresetn`` interrupts                    its waveform number
two engines finish in the same cycle           bursts leave in dispatch order; the other
                                               engine holds its first byte
``dout_ready`` low                             the collector holds its word, engines hold their
                                               bytes, decoding goes on; once no engine can take
                                               a burst and both staging buffers are full, the
                                               depuncturer still takes the next descriptor,
                                               fetches its entry and takes one more beat, and
                                               then ``cin_ready`` stays low
descriptor before the last payload beat        the open burst is dropped (error 2) and the
                                               descriptor starts the next burst
=============================================  ===============================================

Throughput
----------

``throughput_mbps`` is measured in steady state, as the specification defines
it (Dehradun-TDEC specification, Throughput): the 2N decoded bits of each
burst whose status word leaves after the last status word of the first round
of four bursts, divided by the time from that status word to the last one, at
104 MHz. The workload has at least three 1,024-couple bursts for each engine,
offered as fast as ``cin_ready`` allows, with ``dout_ready`` high. The figure
counted from the first input beat is printed too, for information.
