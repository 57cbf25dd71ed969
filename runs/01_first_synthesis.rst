Run 01: first synthesis and the choice of LANES
===============================================

The whole RTL was synthesized with the flow's Yosys script (flat, hand-written
Booth multipliers kept, ABC mapped for delay at the slow corner) at ``LANES``
= 2 and again at ``LANES`` = 1, from commit ``fd8d30d``.

======  ==============  ==============  ==============  ==========
LANES   Cells           ABC buffers     Cells without   Flip-flops
======  ==============  ==============  ==============  ==========
2       55,442          2,809           52,633          9,007
1       48,121          2,476           45,645          8,250
======  ==============  ==============  ==============  ==========

Cell area at ``LANES`` = 2 is 0.933 mm² before scan, clock tree and repair.
The ten macros add 0.729 mm².

``LANES`` = 1 comes nearer the planned 32,000 cells, but its block takes 7,681
cycles (the engine's unit test), far over the 4,352 cycles of the
specification's throughput goal (``bench_max_block_cycles``). ``LANES`` stays
at 2.

Both counts are well above the plan's estimate of 32,000. The largest units
are the two lanes (about 6,400 cells each, hand-written Booth multipliers), the
two metric units (4,400 each), the input unit (7,000, of which 1,470 are
flip-flops for the write FIFO, the four quarters' power and time and the
registers), peak search (4,900) and pairing (4,700). Every unit carries the
function of the plan, and the count stays under the size check's ceiling of
64,000, so no logic was taken out to reach the estimate. The outline is
derived from this count (Mesa-BPD plan, Floorplan) rather than from the
estimate.
