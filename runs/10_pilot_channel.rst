Run 10: the pilot channel, SRAM diodes and the routed repair
=============================================================

Run 09 failed sign-off on setup at the slow corner (-0.383 ns) and on slew
and load at pilot 0 and pilot 2 (69 pins up to 2.05 ns, 13 read outputs up
to 164 fF). These trials read run 09's databases to find the cause, then
tried each fix on them before a new clean run.

Causes
------

The worst slew pin, pilot 0's ``A_DIN[46]``, is on a net that runs from
``u_input.pilot_wr_word[46]`` through ``load_slew11802``, a buffer that the
routed repair added. Legalization put that buffer at y = 476 µm, 350 µm
north of the pilot channel, and the net also carries two of the SRAM diodes
that global route added, legalized to (389, 117) and (445, 136) µm, 155 to
210 µm from the pins that they protect. The worst load, pilot 0's
``A_DOUT[53]``, drives its read register 42 µm away and a diode 270 µm away
whose gate the repair had since taken off the net.

Global route put a diode beside every SRAM input and every gate that an SRAM
drives, 1,354 in all, after the rows there had filled. Distance from each
diode to its SRAM pin (inputs) or to the nearest gate that it protects
(outputs), on run 09's routed database:

===================  ========  =========  ==========  ==========
Diodes               < 50 µm   50-100 µm  100-450 µm  no gate
===================  ========  =========  ==========  ==========
SRAM inputs (708)    375       255        78          -
SRAM outputs (646)   545       18         66          17
===================  ========  =========  ==========  ==========

The output diodes were not needed. The kit's SRAM abstracts carry antenna
figures (``ANTENNAGATEAREA`` on every input, ``ANTENNADIFFAREA`` on every
output), so the router's checks already see these nets, and a gate that an
SRAM drives is an ordinary cell input.

The pilot channel was full. Its rows between the two keep-outs, used by cells
(fillers left out) in the part where the misses were (x = 500 to 900 µm):

=====================  ==============
Database (run 09)      Used
=====================  ==============
after global place     55 to 61%
after placement        80 to 95%
after the clock tree   93 to 98%
after global route     97 to 102%
=====================  ==============

Placement repair adds about 4,400 µm² of ``wire`` repeaters there, for the
channel's long east-west nets. Once the rows were full, every cell added
later (the tree's, global route's diodes, the routed repair's buffers) was
legalized wherever a site was free.

The routed repair also sized its new cells blind. The resizer printed
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``,
since extracted parasitics alone leave it no estimate for a net that it makes
or changes.

Fixes
-----

=====================  ==================================================================
Stage                  Change
=====================  ==================================================================
Global place           A diode is fixed beside each SRAM input on the first row past its
                       keep-out, before any cell is placed (764 diodes). Spacers hold 40%
                       of the pilot channel's sites through global placement.
Placement              The spacers are removed before repair.
Global route           No diodes of its own; ``repair_antennas`` handles the SRAM read
                       nets like any other.
Routed repair          Every net is estimated from placement and the extracted SPEF is
                       read over it, once the fillers are out and the incremental router
                       has started (``EST-0104`` otherwise). A second round repairs on the
                       first round's routes.
=====================  ==================================================================

Trials on run 09's databases
----------------------------

Global placement with the diodes and spacers took 95 s (87 s before). The
channel, fillers and spacers left out, at x = 400 to 1,000 µm:

=====================  ==============  ==============
Database               Run 09          Trial
=====================  ==============  ==============
after global place     45 to 61%       36 to 41%
after placement        64 to 95%       54 to 79%
=====================  ==============  ==============

Placement repair then ended at -0.239 ns (run 09: -0.074 ns), with
``u_peak`` products and ``u_input`` counters worst. The input unit's
registers moved out of the channel, and the pilot write endpoints no longer
lead.

The first routed repair round with estimates, on run 09's routed database
(8 threads, 22 minutes):

===============================  ==============  ==============
Figure                           Run 09          Trial
===============================  ==============  ==============
misses before (slew, load,       85              85
fanout)
setup before                     -0.655 ns       -0.655 ns
setup at the end of repair       not printed     +0.108 ns
                                                 (estimated)
new cells legalized > 50 µm      not counted     46, up to 416 µm
misses after reroute             81              32
setup after reroute (extracted)  -0.556 ns       -0.365 ns
hold after reroute               -0.019 ns       +0.017 ns
===============================  ==============  ==============

The worst path after the trial is the pilot stage decode,
``u_input.word[44]`` to ``u_input.staged_top[6]``, through seven ``wire``
buffers and three ``fanout`` buffers (one ``sg13g2_buf_2`` driving 0.264 pF).
The 0.47 ns between the estimate and the extraction comes from the changed
nets routing longer than their estimate around a full channel, which the
second round and the freed channel address. Of the 32 misses left (17 slew,
15 load), 17 were at pilot pins (2 write inputs of pilot 0 up to 1.44 ns,
15 read outputs of pilots 0 to 3 up to 170 fF), on a database whose channel
and displaced diodes were still those of run 09.

A second round on the trial's result stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The resizer merges the global routes of two nets when it takes a buffer
out, and the routes loaded from a routed database need not meet at the
buffer's pin. The routed repair therefore runs ``repair_timing`` with
``-skip_buffer_removal``. The first clean run of ``e287dff`` was stopped in
placement for this and started again from a clean clone of ``d8a2492``.

The clean run of ``d8a2492`` then stopped at the clock tree: a diode that
global placement had fixed on an SRAM clock pin crashed the tree builder's
latency balancing (``Signal 11`` in ``cts::LatencyBalancer::buildGraph``,
after ``[WARNING ODB-0047] instance sram_diode_218 has no output pin``). The
clock pins now get no diode (``547734d``). That commit also made the routed
repair narrow the pin keep-outs to 20 µm before its first round, as the
antenna stage had done after it, and keep the first round when the second
leaves setup or the misses worse. Its first trial stopped at once on
``STA-0107``, since the narrowing overwrote the corner list, which
``4d5558b`` fixed; the clean run started from ``547734d`` was stopped in
placement for it.

The repair stage of ``4d5558b`` on run 09's routed database (3 threads,
91 minutes):

===============================  ==============  ==============  ==============
Figure                           Run 09          Round 1         Round 2
===============================  ==============  ==============  ==============
new cells legalized > 50 µm      not counted     2, up to 90 µm  0, up to 20 µm
cells changed, nets rerouted     344, 521        348, 520        12, 23
misses after reroute             81              0               0
setup, slow (extracted)          -0.556 ns       -0.083 ns       +0.106 ns
hold                             -0.019 ns       +0.041 ns       +0.051 ns
===============================  ==============  ==============  ==============

Run 10 proper is a clean clone of ``4d5558b`` running ``make signoff
SIGNOFF_RECORD=--record`` at 8 threads. A second trial continues this
repaired database of run 09 through the antenna stage, the final stage, the
stream and the sign-off run at 4 threads, as a check of the later stages
ahead of the clean run.

Clean run
---------

A clean clone of ``4d5558b`` ran ``make signoff SIGNOFF_RECORD=--record``
at 8 threads from 22:26. Before its sign-off run started, ``cd9234b`` was
pulled into the clone: it removes run 09's setup and slew/load rows from
``signoff/pending`` (the trial above had shown nothing failing under them,
and the sign-off command fails a row with nothing under it) and changes only
the ECO stage, documents and records besides. No base stage's script or
input changed, so the database is that of ``4d5558b``.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
global place        1.5 min      750 SRAM input diodes fixed, 1,391 channel spacers
place               21.6 min     WNS -0.102 ns, TNS -0.441 ns (run 09: -0.074 ns)
stitch, tree, cts   12.8 min     WNS -0.197 ns, hold +0.017 ns after the tree
groute              13.6 min     154 antenna violations to 0 with 255 diodes;
                                 setup -0.267 ns (run 09: -0.405 ns), hold -0.007 ns
droute              50.4 min     0 violations; 15 antenna nets (run 09: 13)
repair              37.3 min     routed: setup +0.008 ns, hold -0.058 ns, 79 misses;
                                 round 1: 186 cells changed, 392 nets rerouted,
                                 3 new cells legalized over 50 µm (up to 117 µm),
                                 setup +0.088 ns, hold +0.040 ns, 0 misses;
                                 round 2: 8 cells changed, setup +0.117 ns, hold
                                 +0.050 ns, 0 misses
antenna             15.6 min     20 nets over the rule; 22 diodes (at most 6.2 µm
                                 from their gates) and 2 SRAM inputs driven from
                                 past the keep-out; 0 antenna nets, 0 routing
                                 violations after one round
final               1.8 min
==================  ===========  ==================================================

The repair's second round reported ``0 routed nets unrouted`` for its eight
changed cells, although four of them are resized cells and four hold
buffers, whose nets changed. Its detailed route ended with 0 violations and
the sign-off run's routing and LVS checks pass, so the nets were routed
through the incremental router's dirty list. Why the stage's own count
missed them was found in run 13: the resizer drops the wires of the nets
that it edits before the count runs (``runs/13_release.rst``).

Sign-off of run 10::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========================  ==========================  ==========================
Figure                       Run 09                      Run 10
===========================  ==========================  ==========================
setup, func slow/typ/fast    -0.383 / +1.582 / +2.213    +0.293 / +1.611 / +2.239
hold, func slow/typ/fast     +0.019 / +0.064 / +0.040    +0.105 / +0.109 / +0.080
setup, shift slow/typ/fast   +18.23 / +18.90 / +19.28    +17.90 / +18.66 / +19.10
hold, shift slow/typ/fast    +0.019 / +0.064 / +0.084    +0.105 / +0.109 / +0.080
slew and load misses         69 slew, 13 load            0
antenna, DRC, LVS            0, 0, clean                 0, 0, clean
cells placed, cell area      70,158, 1,295,863 µm²       69,941, 1,297,909 µm²
utilization                  53.7%                       53.8%
clock skew, insertion, slew  0.533 ns, 2.07 ns, 70.3 ps  0.512 ns, 2.06 ns, 68.3 ps
power, static drop           78.7 mW, 0.059%             78.1 mW, 0.058%
===========================  ==========================  ==========================

All slack figures are in ns. The project's own checks in the same
invocation: the floorplan and scan check on the final layout passes
(utilization 53.8% in the 50 to 54% band), the scan flush passes on all 8
chains, and the four-state check passes. The clock report gives a routed SRAM
lead of 0.440 to 0.794 ns at the slow corner (mean 0.680 ns), read setup
+0.360 ns, write setup +1.014 ns, SRAM input hold at 60 ps +0.039 ns, clock
skew 0.543 ns and a hold-buffer share of 0.86%.

Hand-off views of the base
--------------------------

``make views-base`` ran in the same invocation (531 s) and wrote under
``build/views/base/`` the GDS, database, netlist, abstract LEF, the SDC of
both modes, the sign-off command's SPEF and a Liberty model for each corner
(each corner in a session of its own), and setup and hold reports. Their
worst slacks, read by OpenSTA in the views' own sessions with the sign-off
SPEF:

=============================  ==========  ==========  ==========
Mode, check                    slow        typ         fast
=============================  ==========  ==========  ==========
func setup                     +0.117 ns   +1.524 ns   +2.164 ns
func hold                      +0.059 ns   +0.073 ns   +0.046 ns
shift setup                    +17.891 ns  +18.657 ns  +19.096 ns
shift hold                     +0.059 ns   +0.073 ns   +0.051 ns
=============================  ==========  ==========  ==========

Every report lists 0 failing endpoints. The views read setup 0.18 ns lower
and hold 0.03 to 0.05 ns lower than the sign-off command on the same layout
and parasitics (func slow +0.117 against +0.293 ns), since they time with the
kit's Liberty, which is slower than the sign-off command's copy. The sign-off
command's figures are the ones in the README.

The invocation was then stopped as its ECO stage began, since the ECO on
this base was already running outside it (see the README).
