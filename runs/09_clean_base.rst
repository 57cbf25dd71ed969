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

Sign-off
--------

``signoff run signoff/mesa_bpd.toml --record -j 8`` in the clone, as the
last step of the same invocation::

    SIGNOFF FAIL mesa_bpd (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

``routing``, ``antenna``, ``lvs`` and ``parasitics`` failed only on run 07's
pending rows, which now match nothing and are removed: the layout has no
open net, no antenna violation, a clean LVS and full parasitics. What fails
is setup in the functional mode at the slow corner, and the slew and load
at pilot 0's and pilot 2's pins, now in ``signoff/pending`` with their
figures.

==============================  =========================  ========================================
Figure                          Result                     Note
==============================  =========================  ========================================
Setup, func, slow               -0.383 ns                  28 endpoints, -6.376 ns in all;
                                                           u_input.word[36] to longest_block[0]
Setup, func, typical and fast   +1.582 and +2.213 ns
Hold, func, slow, typ, fast     +0.019, +0.064, +0.040 ns
Hold, shift, slow, typ, fast    +0.019, +0.064, +0.084 ns
Slew                            69 pins at slow            worst 2.052 ns at pilot 0's A_DIN[46]
Load                            13 pins at slow            worst 164.4 fF at pilot 0's A_DOUT[53]
Antennas, opens, DRC, LVS       0, 0, 0, clean             DRC with the kit's main rules
Clock skew, insertion (slow)    0.533 ns, 2.069 ns         clock pin slew 70.3 ps at typical
Utilization                     53.7%                      70,158 cells, 1,295,863 µm²
Power, static drop              78.7 mW, 0.059%
Wire                            4.62 m
Mutants                         86.7% all, 80% control     coverage passed
==============================  =========================  ========================================

The slew and load misses were already in run 07, where they were put down to
its open nets. With no open net left they stand on their own: the routed
repair took the block's slew, load and fanout misses only from 85 to 81.

Own checks
----------

In the same invocation ``make check-final`` passed every floorplan and scan
target (utilization 53.7%, in the 50 to 54% band), the scan flush passed on
all eight chains of the final netlist at 25 MHz, and the four-state check
found no unknown output on the RTL or the final netlist. ``make clock-final``
then stopped on a fault of the clock report of ``6cf28ab``::

    clock report: register skew by branch
    Error: clock_report.tcl, 249 invalid command name "NULL"

It looked up each register by its escaped name. The report of ``8e01f31``
takes the instance from the timer instead, and was run on this layout
afterwards; the ECO figures and pictures, which follow the clock report in
``make signoff``, were run afterwards too.

Clock report on the final layout with the sign-off parasitics (own session,
kit's Liberty):

==============================  =====================  ======================================
Figure                          Slow                   Fast
==============================  =====================  ======================================
Register skew                   0.564 ns               0.334 ns
SRAM lead, mean                 0.489 ns
SRAM lead, range                0.318 to 0.614 ns
SRAM read and write setup       +0.211 and +0.630 ns
Gated and free leaf means       2.208 and 2.179 ns
Quarter means, west to east     2.217, 2.248, 2.156,
                                2.197 ns
SRAM input hold at 40 ps        -0.019 ns, 1 pin       +0.066 ns
SRAM input hold at 60 ps        -0.039 ns, 1 pin       +0.046 ns
Hold cells                      524, 0.66% of area
==============================  =====================  ======================================

The one SRAM input under hold at slow in the own session reads +0.019 ns or
better in the sign-off run, which times with its own copy of the standard
cell views (run 07). At 60 ps the ECO has to mend it.

ECO figures on this base (``make eco-figures``: the sign-off command's
timing at 60 ps of hold uncertainty and a 0.6 ns transition limit, from a
scratch configuration):

==============================  ========================================
Figure                          Result
==============================  ========================================
Pins over the slew limit        645 at slow, 46 at typical, 6 at fast
Hold endpoints failing          1 at slow (-0.001 ns, pilot 3's
                                ``A_DIN[7]``, both modes), 0 at fast
Setup                           -0.383 ns, as the base
==============================  ========================================

Against run 06 (1,774 pins, 5 and 20 hold endpoints) the ECO has less to do.
