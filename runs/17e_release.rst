Run 17e: release 1.2.1, the register tree kept off the SRAM columns
===================================================================

Release 1.2.1 is release 1.2 with the register tree of run 17d: the tree
stage's column pass and the trees balanced on global-route parasitics. It
closes the part of release 1.2's finding 2 that run 17c left open. The RTL,
testbench, vectors, constraints, floorplan, spare cells and ECO stage are
those of release 1.2.

Invocation
----------

From a clean clone of ``b85a7f2`` with ``build`` linked to an empty folder,
at 8 threads. Beside it ran the end of run 17d's last trial (detailed route
and routed repair at 7 threads, until 02:11) and CI (4 threads, 02:14 to
02:23)::

    make signoff SIGNOFF_RECORD=--record THREADS=8

It started at 01:25. Stage times (machine replaced since run 17c, about 2.5
times faster on placement and global route):

===================  ==========
Stage                Time
===================  ==========
synthesis            0.7 min
floorplan to PDN     0.2 min
global placement     0.7 min
placement            12.7 min
stitch               1.3 min
congestion map       0.7 min
spares               0.9 min
tree                 0.4 min
clock tree repair    2.6 min
global route         9.2 min
detailed route       20.9 min
routed repair        19.9 min
antenna              6.1 min
final                1.0 min
===================  ==========

Synthesis to GDS took 1 h 18 min (01:25 to 02:43). Every checkpoint up to
the clock tree stage equals run 17d's, built the same way (``9_spares.odb`` also
equals the rebuild of commit ``7cf3348``, the release 1.2 flow). The tree
stage's column pass found 18 tree nets across a column, moved 17 loads,
took out 2 buffers and put 13 buffers at the ways past, leaving none. The
global-route stage gave 85 groups of upper clock pins a leaf buffer, added
388 balancing cells and made 163 leaf buffers smaller in six rounds, and put
one cell ahead of the SRAM branch (lead 0.809 ns against 0.815 ns before).
The antenna stage took one round (31 diodes, then 0 nets over the rule).

Base revision
-------------

Sign-off in the invocation::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote the base's rows of ``runs/signoff.csv``: power 63.750 mW
(release 1.2: 63.157), setup +0.28464 ns (+0.28966), hold +0.073753 ns
(+0.063779), cell area 1,248,598 µm², wire 4,712 mm, 10,966 excepted and
47,951 timed endpoints.

Release of the base, started once the invocation's sign-off run had ended
and recorded, with its own ``--out`` and 6 jobs beside the invocation's ECO
stage::

    signoff run signoff/mesa_bpd.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 17 min, and its 16 figures in the recorded rows equal them to the
rows' six digits. Coverage by the design's own bench, which binds at a
release: 99.9% of lines and 99.6% of branches.

The project's own checks in the invocation: ``make check-final`` meets every
floorplan, scan and spare target (utilization 52.5%; chains 1,277 to 1,278
flops on ``clk_core`` and 65 on ``clk_tref``; 82 clusters, 738 spares, 1.06%
of 69,599 instances, 14,283 µm², 1.16% of the cell area, every spare held,
``dont_touch``, tied and open, every flop within 193.9 µm of a cluster), and
``make check-spare-faults`` finds all six planted faults. The scan flush
passes on all 8 chains besides the 82 spare flops (``SCAN FLUSH PASS``), and
the four-state check passes on the RTL and the final netlist
(``XCHECK PASS``). ``make check-clock-guards``, run by hand on this build's
``10_tree.odb`` (it is not part of ``make signoff``), stops at each of its
three planted faults.

The project's clock report on the sign-off command's parasitics, one corner
a session (``make clock-final``):

==============================  ==========  ==========  ==========
Figure                          slow        typ         fast
==============================  ==========  ==========  ==========
Register insertion, min         2.503 ns    1.579 ns    1.058 ns
Register insertion, mean        2.679 ns    1.681 ns    1.122 ns
Register insertion, max         2.973 ns    1.855 ns    1.232 ns
Register skew                   0.470 ns    0.276 ns    0.174 ns
Worst clock-pin slew            125.7 ps    78.9 ps     51.1 ps
SRAM lead, mean                 0.838 ns    0.501 ns    0.321 ns
SRAM lead, range                0.694 to    0.385 to    0.228 to
                                0.933 ns    0.569 ns    0.373 ns
SRAM read setup                 +0.519 ns   +3.151 ns   +4.658 ns
SRAM write setup                +0.196 ns   +2.966 ns   +4.479 ns
SRAM input hold, 60 ps, worst                           +0.040 ns
==============================  ==========  ==========  ==========

Clock cells: 2,542 (release 1.2: 2,057), of them 375 ``buf_1``, 160
``buf_2``, 1,349 ``buf_4``, 617 ``buf_8``, 17 ``buf_16``, 15 delay cells and
7 clock gates. Hold buffers: 492 cells, 8,034 µm², 0.64% of the cell area.

``make eco-figures`` (the base at the ECO's bars, a measurement): 507 pins
over 0.6 ns at the slow corner (worst 0.7285 ns at ``_59130_/A2``), and hold
at 60 ps +0.054 ns at the fast corner.

The base's hand-off views (``make views-base``, 352 s) on the kit's
Liberty, each SDC written and timed with one corner loaded, have no failing
endpoint in any mode or corner:

=====================  ===============  ===============
Mode, corner           Setup            Hold
=====================  ===============  ===============
func, slow             +0.080 ns        +0.146 ns
func, typ              +1.543 ns        +0.098 ns
func, fast             +2.184 ns        +0.049 ns
shift, slow            +17.881 ns       +0.146 ns
shift, typ             +18.648 ns       +0.098 ns
shift, fast            +19.087 ns       +0.049 ns
=====================  ===============  ===============

The written functional SDCs' reference pins are
``g_lane[1].u_lane.partial_im_carry[19]_reg/CLK`` (slow),
``u_detect.u_metric_top.scaled_sum[28]_reg/CLK`` (typical) and
``g_lane[1].u_lane.operand_mode[1]_reg/CLK`` (fast); none is a spare flop
this time.

ECO revision
------------

The ECO stage (``flow/eco.tcl``) ran on the base's routed database at 8
threads beside the base's sign-off run and checks, in 1,832 s (31 min), in
one round with its closing pass. It referenced the port delays to
``u_input.low_square[0][7]_reg/CLK``, picked on the base's extraction.
Figures on the stage's own extraction, with the ECO's constraints (60 ps hold
uncertainty, 0.6 ns transition):

====================================  ====================  ====================  ====================
Step                                  Misses (slew, load)   Slow setup, hold      Fast setup, hold
====================================  ====================  ====================  ====================
base at the ECO's margins             600                   +0.079, +0.126 ns     +2.187, +0.029 ns
transitions repaired                  0                     +0.099, +0.103 ns     +2.187, -0.028 ns
hold repaired                         0                     +0.099, +0.169 ns     +2.187, +0.050 ns
first route (1,679 nets)              2                     +0.143, +0.155 ns     +2.183, +0.040 ns
closing pass (143 nets, 16 diodes)    0                     +0.143, +0.168 ns     +2.183, +0.050 ns
antenna pass (1 net, 1 diode)         0                     +0.143, +0.168 ns     +2.182, +0.042 ns
====================================  ====================  ====================  ====================

952 cells added (308 hold buffers, 17 diodes), 453 resized, 234 moved, 1,823
nets rerouted; 0 routing violations, 0 antenna nets, 0 open signal nets.

Own checks in the invocation: ``scripts/eco_frozen.tcl`` passes (the base's
macros, flops, latches, clock gates and all 1,066 spare cells with their
ties), and ``scripts/eco_budget.tcl`` passes::

    cells_added        952 (1.347%)                         at most 3%     PASS
    cells_moved        234 (0.331%)                         at most 3%     PASS
    hold_area          1.034% (800 cells, 13056.4 um2)      at most 8%     PASS
    setup_wns_slow     0.144 ns                             at least 0     PASS
    setup_wns_typ      1.545 ns                             at least 0     PASS
    setup_wns_fast     2.187 ns                             at least 0     PASS

Sign-off of the ECO in the invocation::

    SIGNOFF PASS mesa_bpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup func +0.303 / +1.632 / +2.265 ns (slow / typ / fast), shift +17.89 /
+18.65 / +19.09 ns; hold at 60 ps func +0.215 / +0.130 / +0.067 ns, shift
+0.215 / +0.139 / +0.070 ns; no pin over 0.6 ns (worst 0.557 ns at
``u_pilot.g_pilot[0].u_ram.u_macro/A_DIN[18]``, slow), where the base had
507; ``frozen`` passes with 935 added, 453 resized, 234 moved and 3,957
nets rerouted (the command's own counts, which leave out the 17 diodes), the
clock tree unchanged; ``equiv`` passes against the base's final netlist;
utilization 52.9%; power 64.06 mW; static drop 0.042%; clock-pin slew
80.0 ps (typical), skew 0.463 ns (slow, ``clocks``). ``--record`` wrote the
ECO's rows of ``runs/signoff.csv``.

Release of the ECO revision, started once the invocation's ECO sign-off
run had ended and recorded, with its own ``--out`` and 6 jobs beside the ECO
views::

    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 18 min, and its 16 figures in the recorded rows equal them to the
rows' six digits (coverage by the design's own bench 99.9% of lines and
99.6% of branches).

The ECO revision's hand-off views (``make views-eco``, 349 s) have no
failing endpoint in any mode or corner: setup func +0.144 / +1.547 /
+2.185 ns, shift +17.879 / +18.647 / +19.087 ns; hold at 60 ps func
+0.163 / +0.093 / +0.037 ns, shift +0.168 / +0.104 / +0.045 ns (slow / typ /
fast).

The whole invocation took 2 h 9 min (01:25 to 03:34): the base to GDS in
1 h 18 min, then the base's sign-off run, checks and views beside the ECO
stage (31 min), then the ECO's GDS, sign-off run, checks and views.

Before and after
----------------

Base revision, release 1.1 (run 16), release 1.2 (run 17c) and release
1.2.1 (this run). Setup and hold are the sign-off command's; the hand-off
rows are the views' reports on the kit's Liberty; insertion and the second
skew row are the project's clock report on the sign-off command's
parasitics.

========================================  =======================  =======================  =======================
Figure                                    Release 1.1 (run 16)     Release 1.2 (run 17c)    Release 1.2.1 (run 17e)
========================================  =======================  =======================  =======================
Spare cells                               none                     738 in 82 clusters,      as in 1.2
                                                                   1,066 with ties
Spare area                                none                     14,283 µm² (1.16%)       14,283 µm² (1.16%)
Utilization, cells and macros             52.1%                    52.5%                    52.5%
Placed cells                              69,368                   70,441                   70,665
Clock cells (project's clock report)      not recorded             2,057                    2,542
Workload power                            61.83 mW                 63.16 mW                 63.75 mW
Clock network                             14.76 mW                 15.63 mW                 16.25 mW
Sequential cells                          26.32 mW                 26.81 mW                 26.81 mW
Combinational cells                       9.47 mW                  9.44 mW                  9.41 mW
SRAMs                                     11.28 mW                 11.28 mW                 11.28 mW
Clock-pin slew, typical (``clocks``)      81.1 ps                  90.4 ps                  77.3 ps
Insertion, slow, min / mean / max         2.02 / 2.37 / 2.90 ns    2.03 / 2.38 / 2.81 ns    2.50 / 2.68 / 2.97 ns
Skew, slow, ``clocks`` check              0.835 ns                 0.740 ns                 0.455 ns
Skew, slow, project's clock report        0.876 ns                 0.776 ns                 0.470 ns
Port register skew, slow                  0.203 ns                 0.280 ns                 0.165 ns
SRAM lead, slow                           0.651 to 0.921 ns        0.666 to 0.935 ns        0.694 to 0.933 ns
SRAM read / write setup, slow             +0.553 / +1.110 ns       +0.535 / +0.205 ns       +0.519 / +0.196 ns
SRAM input hold at 60 ps, fast            +0.035 ns                +0.039 ns                +0.040 ns
Setup, func, slow / typ / fast            +0.257 / +1.588 /        +0.290 / +1.593 /        +0.285 / +1.625 /
                                          +2.211 ns                +2.236 ns                +2.265 ns
Setup, shift, slow / typ / fast           +17.85 / +18.63 /        +17.91 / +18.68 /        +17.89 / +18.65 /
                                          +19.08 ns                +19.11 ns                +19.09 ns
Hold, func, slow / typ / fast             +0.161 / +0.058 /        +0.213 / +0.129 /        +0.194 / +0.135 /
                                          +0.002 ns                +0.064 ns                +0.074 ns
Hold, shift, slow / typ / fast            +0.176 / +0.117 /        +0.213 / +0.129 /        +0.194 / +0.135 /
                                          +0.065 ns                +0.064 ns                +0.074 ns
Hand-off setup, func, slow / typ / fast   +0.132 / +1.519 /        +0.130 / +1.515 /        +0.080 / +1.543 /
                                          +2.159 ns                +2.164 ns                +2.184 ns
Hand-off hold, func, slow / typ / fast    +0.121 / +0.026 /        +0.180 / +0.103 /        +0.146 / +0.098 /
                                          -0.022 ns                +0.049 ns                +0.049 ns
Hand-off setup, shift                     +17.84 / +18.62 /        +17.90 / +18.67 /        +17.88 / +18.65 /
                                          +19.07 ns                +19.11 ns                +19.09 ns
Hand-off hold, shift                      +0.134 / +0.085 /        +0.180 / +0.103 /        +0.146 / +0.098 /
                                          +0.050 ns                +0.049 ns                +0.049 ns
Hand-off failing endpoints                1 (func, fast, hold)     0                        0
Hold buffers, share of cell area          1.07%                    0.95% (727 cells)        0.64% (492 cells)
Static drop                               0.044%                   0.047%                   0.043%
Routed wire                               4,692 mm                 4,711 mm                 4,712 mm
========================================  =======================  =======================  =======================

ECO revision, release 1.2 against release 1.2.1:

========================================  ==============================  ==============================
Figure                                    Release 1.2 ECO (run 17c)       Release 1.2.1 ECO (run 17e)
========================================  ==============================  ==============================
Cells added (hold buffers, diodes)        795 (163, 15), 1.128%           952 (308, 17), 1.347%
Cells resized / moved                     464 / 232 (0.329%)              453 / 234 (0.331%)
Hold-buffer share (base's included)       1.152% (890 cells)              1.034% (800 cells)
Spare cells                               1,066, as in the base           1,066, as in the base
Utilization                               52.8%                           52.9%
Workload power                            63.39 mW                        64.06 mW
Clock / seq. / comb. / SRAMs              15.63 / 26.68 / 9.80 / 11.28    16.24 / 26.68 / 9.87 / 11.28
Clock-pin slew, typical (``clocks``)      95.5 ps                         80.0 ps
Skew, slow, ``clocks`` check              0.744 ns                        0.463 ns
Setup, func, slow / typ / fast            +0.250 / +1.594 / +2.237 ns     +0.303 / +1.632 / +2.265 ns
Setup, shift, slow / typ / fast           +17.97 / +18.71 / +19.13 ns     +17.89 / +18.65 / +19.09 ns
Hold 60 ps, func, slow / typ / fast       +0.234 / +0.135 / +0.066 ns     +0.215 / +0.130 / +0.067 ns
Hold 60 ps, shift                         +0.234 / +0.135 / +0.066 ns     +0.215 / +0.139 / +0.070 ns
Worst slew, slow (at most 0.6 ns)         0.521 ns                        0.557 ns
Hand-off setup, func, slow / typ / fast   +0.119 / +1.514 / +2.161 ns     +0.144 / +1.547 / +2.185 ns
Hand-off hold, func, slow / typ / fast    +0.198 / +0.104 / +0.043 ns     +0.163 / +0.093 / +0.037 ns
Hand-off setup, shift                     +17.96 / +18.70 / +19.13 ns     +17.88 / +18.65 / +19.09 ns
Hand-off hold, shift                      +0.198 / +0.104 / +0.043 ns     +0.168 / +0.104 / +0.045 ns
========================================  ==============================  ==============================

The ECO added 308 hold buffers against 163 in release 1.2, while the base's
own hold buffers fell from 727 to 492; why the ECO's hold repair at 60 ps
needs more of them on this base was not traced. Both revisions stay far
under the budgets.

Register skew
-------------

The 0.5 ns aim at the slow corner is met: 0.455 ns on the sign-off command's
``clocks`` check and 0.470 ns on the project's clock report (release 1.2:
0.740 and 0.776 ns; release 1.1: 0.835 and 0.876 ns). The clock-pin slew
at typical is 77.3 ps (``clocks``), under 150 ps, and workload power is
63.75 mW, under 70.0 mW; the balancing cost 0.62 mW in the clock network.

What is left: the routed skew (0.470 ns on the clock report) is above what
the balancing left at global route (0.276 ns in run 17d's last trial, the
same flow at 7 threads). The latest clock pins after routing sit in the
pilot channel under ``column_buffer_10`` (2.973 ns), a branch that looked
early at global route and took a ``buf_1`` there; the earliest are
``u_pair`` gated leaves (2.503 ns). Routing through the narrow pilot channel
still moves its clock nets after the balancing, which times them on global
routes. The insertion rose by 0.30 ns at the mean, since the pass delays the
early branches to the latest one.

Repeatability
-------------

After the release, the global-route stage and then the detailed-route
stage were run again at 8 threads from this run's ``11_cts.odb``, by the
stage scripts of commit ``b85a7f2``. Both checkpoints equal this run's byte
for byte (``12_groute.odb`` MD5 ``46048cf3…``, ``13_route.odb``
``302b0fdf…``), so the balancing pass's incremental rounds and detailed
routing repeat from one input at one thread count. With run 17d's builds
of the earlier stages, every stage from synthesis to detailed route has now
been seen to repeat.

Not run
-------

The kit's extra DRC rules (the sign-off command runs the main rules at this
size), the stages after detailed route a second time, and the tree stage's
own balancing pass, which stays off.
