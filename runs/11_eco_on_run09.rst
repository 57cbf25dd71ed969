Run 11: the ECO stage on run 09's base
======================================

The ECO stage of commit ``e315154`` (setup by sizing first, a closing pass on
extracted parasitics, antennas repaired after routing as in the base's
antenna stage) ran on run 09's final database at 4 threads. Run 09's base
is not signed off (setup -0.383 ns at slow, pilot pin slews), so this is a
trial of the stage and of the ECO's sign-off configuration, not an ECO
revision that can ship. The ECO's sign-off ran on the result with ``-j 4``
from a clone of ``e315154`` whose ``build/flow`` held run 09's
``14_final`` files and the trial's ``15_eco`` files, streamed by
``scripts/stream_gds.py``.

Stage
-----

=====================================  =====================  ======================
Figure (the stage's own timing)        Base at ECO margins    After the ECO
=====================================  =====================  ======================
Setup, slow / fast                     -0.555 / +2.016 ns     +0.104 / +2.019 ns
Hold at 60 ps, slow / fast             -0.039 / +0.029 ns     +0.028 / +0.025 ns
Slew, load and fanout misses           766                    0
Routing, antenna and open nets         -                      0, 0, 0
Cells added, resized, moved            -                      705, 564, 269
Hold cells, share of cell area         -                      0.663% (534 cells)
Farthest new cell from its repair      -                      158.5 µm
Run time at 4 threads                  -                      7,163 s
=====================================  =====================  ======================

Sizing alone (``repair_timing -sequence "sizeup,swap"``) took the worst path
from -0.555 to +0.105 ns with nine upsized cells, the small ``sg13g2_buf_1``
fanout cells that the base's routed repair had left on 0.2 pF nets. The
first detailed route left 3 antenna nets, the closing pass 4 more on its
rerouted nets, and the antenna pass took them to 0. ``scripts/eco_frozen.tcl``
and ``scripts/eco_budget.tcl`` both passed.

Sign-off
--------

::

    SIGNOFF FAIL mesa_bpd_eco (not signed off): 28 passed; failed: slack, record
    fail hold/func/fast_1p32V_m40C: -0.003702 ns (at least 0), in_i1[7] to u_input.word[19]_reg/D

==========================  ================================================
Check                       Result
==========================  ================================================
frozen                      pass (697 added, 564 resized, 269 moved, 3,520
                            nets rerouted)
equiv                       pass against run 09's final netlist
setup, func                 +0.254 / +1.594 / +2.221 ns slow / typ / fast
hold, func                  +0.069 / +0.069 / -0.004 ns slow / typ / fast
hold, shift                 +0.069 / +0.099 / +0.061 ns slow / typ / fast
electrical                  pass (0.6 ns limit)
antenna, routing, lvs, drc  pass
utilization                 54.0%
record                      failed, since the run was not made with
                            ``--record``
==========================  ================================================

The one miss is the hold of a sample input at the fast corner. The stage
read +0.025 ns there and the sign-off command -0.004 ns, because the input
delay is taken from the clock's mean arrival, which the sign-off command
computes on its own extraction. The stage's hold margin was 30 ps; it is
50 ps from commit ``f303005`` on, and the closing pass now repairs
hold whenever a corner reads under that margin.

Not done: the trial ran on a base that is not signed off, its views were not
built, and the fixed stage has not run.
