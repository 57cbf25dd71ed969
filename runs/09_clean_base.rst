Run 09: the base with the antenna fixes, one clean invocation
=============================================================

Run 08 showed that the antenna stage works at its cause and that repairing
the base to 0.6 ns from placement on does not. This run is the base of
run 07 (0.9 ns repair, no diodes in the routed repair) with the antenna
fixes of run 08: diodes only at global route, and the antenna stage of
commit ``6cf28ab``, which narrows every pin keep-out to 20 µm before it
places its diodes and SRAM pin cells. A clean clone of ``6cf28ab`` ran
``make signoff SIGNOFF_RECORD=--record`` at 8 threads, once, with no pull.

Stages
------

Placement, stitching and the clock tree came out as in run 07, cell for cell
(64,558 cells and WNS -0.074 ns after placement), since their scripts did not
change. Global route differs only in its antenna repair::

    [INFO GRT-0012] Found 142 antenna violations.
    [INFO GRT-0015] Inserted 211 diodes.
    [INFO GRT-0012] Found 16 antenna violations.
    ...
    [INFO GRT-0012] Found 0 antenna violations.

It placed 246 diodes in five rounds, against 86 jumpers and 93 diodes in
run 07, and left setup at -0.405 ns and hold at +0.017 ns, as in run 07.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
place               25.1 min     WNS -0.074 ns, TNS -0.687 ns, as run 07
groute              12.1 min     246 diodes in five rounds; setup -0.405 ns, hold
                                 +0.017 ns
droute              57.7 min     0 violations; 13 antenna nets (run 07: 20)
repair              24.2 min     routed: setup -0.655 ns, hold -0.318 ns, 85 misses;
                                 344 new, resized or moved cells, 521 nets rerouted;
                                 extracted: setup -0.556 ns (TNS -12.2 ns), hold
                                 -0.019 ns, 81 misses (run 07: +0.048 and +0.041 ns)
antenna             17.7 min     21 nets over the rule (12 logic inputs, 7 repair
                                 buffer inputs, 2 SRAM read nets); 21 diodes, at
                                 most 18.9 µm from their gates; 0 antenna nets,
                                 0 routing violations, 0 unrouted nets after one
                                 round
final               2.0 min      70,158 cells without fillers, 1,295,863 µm²;
                                 53.7% with the macros
==================  ===========  ==================================================

The routed repair did worse than in run 07 on the same netlist. Its worst
path runs through a buffer that it added, ``fanout11780`` (``sg13g2_buf_1``),
which drives 0.201 pF with a 1.271 ns edge::

     1    0.004    0.028    0.135    3.498 ^ load_slew8593/X (sg13g2_buf_8)
     6    0.201    1.271    0.935    4.434 ^ fanout11780/X (sg13g2_buf_1)
     4    0.040    0.267    0.567    5.001 ^ fanout11779/X (sg13g2_buf_1)

It sits at the north edge (y = 1,527 µm) and drives ``_62542_`` 570 µm south
and the four diodes that global route put beside that gate. The repair sizes
the cells it adds with no wire estimate for their new nets (estimates and
extracted parasitics cannot be mixed in the resizer, run 07), so a new buffer
on a long net is the smallest. Run 07 met timing on the same path by chance
of where its buffers fell. A sizing pass on the extracted parasitics after
the reroute, with only the resized cells legalized and their nets rerouted,
is the next fix. It has not been written or run yet.
