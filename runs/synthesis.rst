.. ============================================================================
.. synthesis.rst : first synthesis of both levels
.. ============================================================================

First synthesis and the choice of NUM_SOURCES
==============================================

Both levels were synthesized with the project's ORFS settings (slow corner,
LVT, RVT and SLVT, clock gates instantiated in the RTL). The partition's
first RTL mapped to about 32,400 cells in a quick mapping, about 10,000 of
them enable multiplexers, since ASAP7 has no enable flip-flop. Putting the
wide register groups behind clock gates took it to 21,874 cells. The top
units went the same way, from about 39,900 to 31,500 cells without the
resequencing buffer.

The top was then synthesized at both ends of the allowed range of
NUM_SOURCES (fia_plane as a black box, commit 9047312 plus the clock-gate
revision of the top units).

=============  ==========  ========  ================  =============  ===================
NUM_SOURCES    Cells       Buffers   Flops and gates   Area (um2)     Standard cells (um2)
=============  ==========  ========  ================  =============  ===================
32             86,189      8,256     14,233            34,153         11,052
16             71,444      6,245     12,966            32,476         9,375
=============  ==========  ========  ================  =============  ===================

Area includes 23,101 um2 of SRAM. NUM_SOURCES = 16 brings the top nearest
its plan and is taken. The top is still about four times its planned 18,000
cells and above the sign-off size bar of 54,000 logic cells. The plan
counted about 6,000 flops at the top; the RTL holds about 13,000, most of
them in 512-bit cell registers (two-cell host buffers, the sequencer output,
four release buffers, three quarters of staging a plane, pair-state cells
being built and unpacked) and the per-source and per-destination tables.
No logic was added or removed to approach the plan. The miss stands in
``signoff/pending``.

The partition came to 21,874 cells (about 1,156 of them buffers) and 6,509
flops against a plan of 21,000 and 4,500. Its 6,501 scan flops on 4 chains
give 1,626 a chain against about 1,500, which also stands in
``signoff/pending``.
