Run 05: scan chains and clock trees
===================================

The placed design of run 04 was taken through scan stitching and the clock
tree stages in ``build/flow`` at 8 threads. The functional SDC changed with
it (``scan_in[7]`` and ``scan_out[7]`` now count from ``clk_tref``), so the
stages from floorplan to placement ran again, with the same placed figures as
run 04 (WNS -0.055 ns, TNS -0.329 ns).

Scan stitching
--------------

The first stitch sorted each chain by x before its row bands, which made a
chain zigzag across its whole column::

    stitch: chain 1 on clk_core, 1277 flops, 603576 um between flops, longest hop 1421 um

Sorting by band first, then by x within the band, gave chains of 24 to 27 mm
with hops up to 0.7 mm, which the stage's ``repair_design`` buffers::

    stitch: chain 1 on clk_core, 1277 flops, 27206 um between flops, longest hop 696 um
    stitch: chain 7 on clk_tref, 65 flops, 2122 um between flops, longest hop 388 um

The four-state simulation then showed ``scan_out[1]`` and ``scan_out[5]``
unknown for about 500 cycles after reset, because chains 1 and 5 ended on FIFO
storage flops that have no reset. Each chain now ends on a flop with a reset
that is no synchronizer's first stage. The chains hold 1,277 or 1,278 flops on
``clk_core`` and 65 on ``clk_tref`` (9,007 in all), and the floorplan check
traces every one from its ``scan_in`` to its ``scan_out``.

Clock trees
-----------

With buffers every 100 µm the register tree reached 3.1 ns of insertion delay
at the slow corner and up to 16 levels. At 250 µm with ``sg13g2_buf_8`` and
``sg13g2_buf_16`` it came to 2.3 ns.

The SRAM clock pins are taken off ``clk_core`` before the tree and get a
branch of their own in the next stage, since the tree builder stops with
CTS-0065 when it is called twice in one session. The branch alone left 0.4
to 0.5 ns of slew at the SRAM pins, so each pin now has a ``sg13g2_buf_8``
beside it. A cell ahead of the branch's root sets the lead. The delay cells
overshot, and one ``sg13g2_buf_2`` gave the lead::

    cts: registers at 2.374 ns, SRAMs at 1.051 ns, lead 1.323 ns
    cts: registers at 2.282 ns, SRAMs at 2.563 ns, lead -0.282 ns     (sg13g2_dlygate4sd3_1, taken out)
    cts: registers at 2.284 ns, SRAMs at 1.600 ns, lead 0.684 ns      (sg13g2_buf_2, kept)

Timing repair after the first tree started at -2.9 ns, all of it on the bound
from ``scan_en`` and ``scan_mode``. Their input delay counts from the mean
register arrival once the tree is built, which the placement stages' bound
of one core period cannot hold. Neither sign-off mode times these ports, so
after the tree the flow bounds them by one shift period (40 ns).

Clock report on ``11_cts.odb`` (placement parasitics, one corner a session):

==============================  ========  ========  ========
Figure                          slow      typ       fast
==============================  ========  ========  ========
Register insertion, mean        2.571 ns  1.822 ns  1.392 ns
Register skew                   0.441 ns  0.396 ns  0.349 ns
SRAM lead on the registers      0.831 ns  0.598 ns  0.466 ns
Worst clock pin slew            311 ps    300 ps    298 ps
Worst SRAM input hold, 40 ps    -0.069    -0.083    -0.076 ns
==============================  ========  ========  ========

The 300 ps edges are on 7 nets where a few sinks hang on an upper tree net
far from its other loads. The global route stage now drives such sinks from a
buffer beside them. Hold repair added 142 buffers (0.18% of the cell area).
The stage ended at WNS -0.067 ns, TNS -0.082 ns and hold WNS -0.009 ns with
both corners loaded. The worst SRAM hold of the one-corner report differs,
probably because the tree stage set the clock wire model to Metal4 and the
report keeps the default one; this was not checked.
