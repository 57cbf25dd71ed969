Run 16: release 1.1, both revisions from one invocation
=======================================================

A clean clone of ``c5368a8`` (the SRAM clock branch built with a fanout of
3) ran one ``make signoff SIGNOFF_RECORD=--record THREADS=8``, started two
minutes into the session with no other flow run on the machine. Twenty
minutes in, during placement, the clone was fast-forwarded to ``6b78a19``,
which only removes the ECO's slew row from ``signoff/pending``: the sign-off
command fails a check that has a pending row under which nothing fails
(seen on a probe row, ``mesa_bpd:sdc:*``, with ``--only sdc``: "nothing fails
under the pending row ... remove the row"), and the fanout-3 branch was
expected to leave that row with nothing under it. No stage reads
``signoff/pending``, and no stage ran again. Release 1.1 is therefore commit
``6b78a19``; ``c5368a8`` builds the same layouts.

Base revision
-------------

Stage times at 8 threads (synthesis to GDS in 2 h 54 min):

==================  ===========
Stage               Time
==================  ===========
synthesis           1.0 min
floorplan to PDN    0.4 min
global placement    1.6 min
placement           25.8 min
stitch, tree        3.7 min
clock tree repair   6.4 min
global route        15.7 min
detailed route      50.1 min
routed repair       39.7 min
antenna             25.9 min
final               1.9 min
==================  ===========

The databases equal those of the working tree's run of the same scripts
(run 15) through the clock tree repair (same SHA-256) and differ from global
route on, as between runs 14 and 15: global route does not repeat exactly
at 8 threads. Its figures were the same as run 15's: no overflow, setup
-0.199 ns and hold +0.013 ns after its repair on the estimate. Detailed route
ended with 0 violations and 19 antenna nets. The routed repair changed 248
cells and routed 456 nets again in round 1, then 9 cells and 15 nets in
round 2, with no slew, capacitance or fanout miss left. The antenna stage
took two rounds (25 nets, then 4, then 0; 33 diodes, and 4 SRAM inputs
driven from past the keep-out).

Sign-off of the base in the invocation::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release of the base, started when the invocation's sign-off run had ended
(so ``record`` compares with the rows that its ``--record`` wrote), with its
own ``--out`` and 6 jobs beside the invocation's own checks, base views and
ECO stage::

    signoff run signoff/mesa_bpd.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 31 min. All 18 main figures lie within 2% of the recorded rows.
In a release coverage binds by the design's own bench alone: 99.9% of lines
and 99.6% of branches.

The base's fast-corner hold margin is +0.002 ns, on the path from the sample
input ``in_i1[3]`` to ``u_input.word[15]_reg``: the same path and the same
cause as in runs 14 and 15 (+0.016 and +0.018 ns). The routed repair picks
the port delays' reference pin before it reads its extraction, about 0.1 ns
late at the fast corner, so it buffers none of the input registers. The
reference pin that the sign-off command picked here is
``u_pilot.read_data[1][58]_reg/CLK`` at 0.888 ns, against 1.052 ns at the
capturing flop. The margin is met, and the ECO revision repairs it at its
60 ps; the routed repair is left as it is for 1.1 (see the README's known
weaknesses).

The project's own checks in the invocation: the floorplan and scan check
on the final layout meets every target (utilization 52.1%); the scan flush
passes on all 8 chains (1,277 to 1,278 flops on ``clk_core``, 65 on
``clk_tref``, 0 errors); the four-state check finds no unknown output on
the RTL or the final netlist (861 output samples each). The clock report on
the sign-off command's parasitics, one corner a session:

==============================  ==========  ==========  ==========
Figure                          slow        typ         fast
==============================  ==========  ==========  ==========
Register insertion, mean        2.368 ns    1.487 ns    0.993 ns
Register skew                   0.876 ns    0.562 ns    0.396 ns
Worst clock-pin slew            131.8 ps    82.7 ps     52.9 ps
SRAM lead, mean                 0.809 ns    0.485 ns    0.315 ns
SRAM lead, range                0.651 to    0.362 to    0.217 to
                                0.921 ns    0.566 ns    0.376 ns
SRAM read setup                 +0.553 ns   +3.156 ns   +4.626 ns
SRAM write setup                +1.110 ns   +3.569 ns   +4.893 ns
SRAM input hold, 40 ps          +0.228 ns   +0.127 ns   +0.055 ns
SRAM input hold, 60 ps          +0.208 ns   +0.107 ns   +0.035 ns
==============================  ==========  ==========  ==========

The new branch's lead (mean 0.809 ns at the slow corner, against 0.717 ns
in run 14) moved SRAM read setup from +0.257 to +0.553 ns and write setup
from +1.020 to +1.110 ns, and SRAM input hold keeps +0.035 ns at 60 ps at the
fast corner. Hold buffers take 1.07% of the cell area. The clock report's
insertion and skew include the constraints' derates, so they differ from
the sign-off command's own figures in the table below.

``make eco-figures`` (the base at the ECO's bars, a measurement): 493 data
pins over 0.6 ns at the slow corner (worst 0.817 ns at ``_51806_/A1``), none
of them on a clock net, and one hold endpoint at 60 ps at the fast corner
(-0.018 ns, ``in_i1[3]`` to ``u_input.word[15]_reg``). On run 14's base the
same measurement had 541 pins (worst 0.873 ns).

The register skew at the slow corner rose from 0.729 ns (run 14) to
0.876 ns, and the sign-off command's clock skew from 0.694 to 0.835 ns. The
latest register leaves are flops of ``u_input.power0_store`` behind
``clkbuf_leaf_146_clk_core_regs`` (2.90 ns at the slow corner, against
2.68 ns on run 14's base). Their parent net
``clknet_7_56_0_clk_core_regs`` carries 1,622 µm of routed wire here and
887 µm in run 14 (1,145 against 422 µm on Metal5), 0.284 pF against
0.150 pF in the sign-off extraction, which raises the slew at the leaf
buffer's input from 0.200 to 0.414 ns and its delay by 0.2 ns. The cells on
that path sit where they sat in run 14, so the detour is the router's: this
base's global route has other inputs than run 14's (the rebuilt SRAM
branch), and it does not repeat exactly at 8 threads in any case. Where the
detour runs was not traced. The skew has no bar of its own; setup and
hold are met with it, and the ECO's 0.6 ns covers that pin.

Before and after, base revision (1.0 from runs 10 and 13, its power by
group from its rebuild in run 14; run 14 is the first base on the resized
tree; 1.1 is this run's sign-off):

=====================================  ==========================  ==========================  ==========================
Figure                                 1.0 (runs 10, 13)           Run 14                      1.1 (run 16)
=====================================  ==========================  ==========================  ==========================
Workload power                         78.14 mW                    61.46 mW                    61.83 mW (-20.9%)
Clock network                          30.88 mW                    14.40 mW                    14.76 mW
Sequential cells                       26.52 mW                    26.32 mW                    26.32 mW
Combinational cells                    9.46 mW                     9.46 mW                     9.47 mW
SRAMs                                  11.28 mW                    11.28 mW                    11.28 mW
Clock buffers                          1,946 buf_16, 22 buf_8,     1,405 buf_4, 563 buf_8,     1,405 buf_4, 563 buf_8,
                                       1 buf_2, 744 dummy loads    5 buf_16, 1 buf_2           17 buf_16, 1 dlygate4sd2_1
Clock-pin slew, typical                68.3 ps                     80.5 ps                     81.1 ps
Insertion, mean, slow                  2.06 ns                     2.25 ns                     2.24 ns
Skew, slow                             0.512 ns                    0.694 ns                    0.835 ns
Port register skew                     not recorded                0.204 ns                    0.203 ns
SRAM lead, slow, mean (range)          0.680 ns (0.440 to 0.794)   0.717 ns (0.442 to 0.893)   0.809 ns (0.651 to 0.921)
SRAM read / write setup, slow          +0.360 / +1.014 ns          +0.257 / +1.020 ns          +0.553 / +1.110 ns
Setup, func, slow / typ / fast         +0.293 / +1.611 / +2.239    +0.243 / +1.593 / +2.227    +0.257 / +1.588 / +2.211 ns
Setup, shift, slow / typ / fast        +17.90 / +18.66 / +19.10    +17.82 / +18.64 / +19.09    +17.85 / +18.63 / +19.08 ns
Hold, func, slow / typ / fast          +0.105 / +0.109 / +0.080    +0.104 / +0.080 / +0.016    +0.161 / +0.058 / +0.002 ns
Hold, shift, slow / typ / fast         +0.105 / +0.109 / +0.080    +0.104 / +0.106 / +0.062    +0.176 / +0.117 / +0.065 ns
Hold buffers, share of cell area       0.86%                       1.04%                       1.07%
Utilization, cells and macros          53.8%                       52.1%                       52.1%
Cell area                              1,297,909 µm²               1,233,591 µm²               1,234,405 µm²
Placed cells                           69,941                      69,347                      69,368
Routed wire                            4,696 mm                    4,686 mm                    4,692 mm
Static drop                            0.058%                      0.056%                      0.044%
Mutants, all / control                 86.7% / 80%                 86.7% / 80%                 86.7% / 80%
Coverage, lines / branches             99.9% / 99.8%               99.9% / 99.8%               99.9% / 99.8%
=====================================  ==========================  ==========================  ==========================

The 17 ``sg13g2_buf_16`` are the SRAM branch's root and its 15 nodes at a
fanout of 3, and the buffer at the ``clk_core`` port; with the deeper branch
the clock network draws 0.36 mW more than in run 14.

Hand-off views of the base (``make views-base``, 798 s): the timing
reports, on the kit's Liberty, read setup func +0.132 / +1.519 / +2.159 ns
and hold func +0.121 / +0.026 / -0.022 ns, shift hold +0.134 / +0.085 /
+0.050 ns. The fast functional hold report has one failing endpoint,
-0.022 ns from ``in_i1[3]`` to ``u_input.word[15]_reg``, the path that the
sign-off command reads at +0.002 ns with the same reference pin
(``u_pilot.read_data[1][58]_reg/CLK``). The difference is the library: the
flow and the views time with the kit's Liberty, the sign-off command with
its own copy, which differs from the kit's and is faster on this path (the
reference arrives 13 ps later and the capturing flop's clock 11 ps
earlier). The base is signed off, but a chip that times it on the kit's
Liberty sees this miss; it is listed in the README's known weaknesses. The
ECO revision's views meet every report (hold at 60 ps +0.178 / +0.095 /
+0.034 ns, 609 s).

ECO revision
------------

The ECO stage (``flow/eco.tcl``, with the port reference fix of
``0bd4798``) ran on the base's routed database at 8 threads in 3,981 s (66
min), in one round with its closing pass and one antenna pass. It referenced
the port delays to ``g_lane[0].u_lane.weight_re_digits[20]_reg/CLK``, picked
over the base's extraction. Figures on the stage's own extraction, with the
ECO's constraints (60 ps hold uncertainty, 0.6 ns transition):

=================================  ====================  ====================  ====================
Step                               Misses (slew, load)   Slow setup, hold      Fast setup, hold
=================================  ====================  ====================  ====================
base at the ECO's margins          591                   +0.132, +0.101 ns     +2.156, -0.043 ns
transitions repaired               0                     +0.112, -0.062 ns     +2.151, -0.073 ns
hold repaired                      0                     +0.112, +0.169 ns     +2.151, +0.050 ns
first route (1,551 nets)           2                     +0.163, +0.176 ns     +2.156, +0.039 ns
closing pass (156 nets)            0                     +0.163, +0.176 ns     +2.156, +0.051 ns
antenna pass (2 nets, 3 diodes)    0                     +0.162, +0.178 ns     +2.156, +0.034 ns
=================================  ====================  ====================  ====================

806 cells added (165 hold buffers, 12 diodes), 443 resized, 223 moved, 1,709
nets rerouted; 0 routing violations, 0 antenna nets, 0 open signal nets.
The first route left 9 antenna nets, which the closing pass's 9 diodes
cleared but for 2.

Own checks in the invocation: ``scripts/eco_frozen.tcl`` passes (die,
core, 10 macros and 9,014 flops, latches and clock gates equal the base's),
and ``scripts/eco_budget.tcl`` passes::

    cells_added        806 (1.162%)                         at most 3%     PASS
    cells_moved        223 (0.321%)                         at most 3%     PASS
    hold_area          1.278% (976 cells, 15937.7 um2)      at most 8%     PASS
    setup_wns_slow     0.162 ns                             at least 0     PASS
    setup_wns_typ      1.519 ns                             at least 0     PASS
    setup_wns_fast     2.155 ns                             at least 0     PASS

Sign-off of the ECO in the invocation::

    SIGNOFF PASS mesa_bpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup func +0.287 / +1.585 / +2.209 ns (slow / typ / fast), shift +17.85 /
+18.63 / +19.07 ns; hold at 60 ps func +0.218 / +0.126 / +0.057 ns, shift
+0.218 / +0.126 / +0.057 ns; no pin over 0.6 ns (worst data slew 0.538 ns
at the slow corner, where the base had 493 pins over); the SRAM branch's
slew, 0.649 ns at ``sram_clock_leaf_5/A`` on run 14's base, no longer
appears; frozen passes with 794 added, 443 resized, 223 moved and 3,565 nets
rerouted (the command's own counts, which leave out the ECO's 12 diodes);
equiv passes against the base's final netlist; utilization 52.4%, inside
the base's 52 +/- 2% (1.0's ECO: 54.1%); power 62.04 mW, static drop
0.044%. ``--record`` wrote the ECO's rows of ``runs/signoff.csv``.

Release of the ECO revision, started when the invocation's ECO sign-off
run had ended and recorded, with its own ``--out`` and 6 jobs beside the
ECO views::

    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 30 min; all 18 main figures lie within 2% of the recorded rows. The
whole invocation took 5 h 42 min.

Before and after, ECO revision (1.0's from runs 12 and 13):

=====================================  ==========================  ==========================
Figure                                 1.0 ECO (runs 12, 13)       1.1 ECO (run 16)
=====================================  ==========================  ==========================
Workload power                         78.34 mW                    62.04 mW (-20.8%)
Setup, func, slow / typ / fast         +0.354 / +1.615 / +2.242    +0.287 / +1.585 / +2.209 ns
Hold 60 ps, func, slow / typ / fast    +0.099 / +0.099 / +0.073    +0.218 / +0.126 / +0.057 ns
Worst slew, slow (at most 0.6 ns)      under 0.6 ns                0.538 ns
Cells added (hold buffers, diodes)     857 (206, 10)               806 (165, 12)
Cells resized / moved                  462 / 242                   443 / 223
Added / moved, share of base cells     1.225% / 0.346%             1.162% / 0.321%
Hold-buffer share of cell area         1.109% (890 cells)          1.278% (976 cells)
Utilization, cells and macros          54.1%                       52.4%
Static drop                            0.056%                      0.044%
=====================================  ==========================  ==========================

The early run's ``tool:`` row
-----------------------------

Tried again at the start of the session on ``7_global.odb`` of the same
scripts, with signoff 1.6d: ``signoff run signoff/mesa_bpd.toml --early
build/flow/7_global.odb`` still finds 8 of 24 exceptions matching no path
(the ``scan_in`` and ``scan_out`` bounds of both SDCs) and ends with
``SIGNOFF PARTIAL``, open: exceptions. The row stays; it covers only the
early run, and the whole run on the stitched layout matches all 24.

Result
------

Release 1.1 is commit ``6b78a19``, run 16: ``SIGNOFF PASS`` at both levels
in one clean ``make signoff`` and with ``--release`` on each, at 61.83 mW
(base) and 62.04 mW (ECO revision) on the workload against 1.0's 78.14 and
78.34 mW, every target of 1.0 met, the ECO revision's utilization inside the
base's band. Open or weak, and listed in the README: the early run's
``tool:`` row; the base's fast hold margin on the input path from
``in_i1[3]`` (+0.002 ns at sign-off, -0.022 ns in the hand-off report on
the kit's Liberty), whose cause, the routed repair's port reference pick,
is not fixed; the register skew raised by one detoured clock net; global
route's non-repeatability at 8 threads; the flops on no clock gate.
