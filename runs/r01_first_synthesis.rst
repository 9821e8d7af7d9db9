First synthesis and table size
==============================

Both levels were synthesized at full size from their first RTL, at the slow
corner with the kit's technology LEF for the wire estimate, registers kept
under their RTL names, and the engine kept as a black box at the top. The
counts include buffers and the macros.

=====================================  ===========  =========  ================
level                                  cells        registers  cell area (um2)
=====================================  ===========  =========  ================
``tdec_engine`` (b58048d)              25,073       2,591      351,500
``tdec`` own, ``WAVEFORM_ENTRIES`` 8   9,329        2,279      175,371
``tdec`` own, 16                       10,913       2,839      213,617
``tdec`` own, 32                       14,079       3,959      289,513
=====================================  ===========  =========  ================

By module, the engine's cells go mainly to the extrinsic trees (10,508) and
the recursion (9,911), then normalization (2,626), ARP stepping (1,073), the
saved start metrics (989) and the branch metrics (782).

Four engines and the top come to about 111,000 cells at 16 entries and
109,700 at 8, against the planned 78,000. The plan counted 17,000 cells per
engine at about 25 um2 each. The engine's area is as planned (411,539 um2 of
standard cells after placement, 52.8% utilization with the macros), but the
cells average 14.7 um2, so the same logic takes 50% more of them. No table
size reaches 78,000, so we set ``WAVEFORM_ENTRIES`` to 8, the nearest
(2df4160). The engine's locked size of 34,000 cells, with the sign-off's
1.5 margin, holds.

Not checked here: power, and the area that the clock tree and hold repair
will add.
