Run 14: clock tree power recovery for release 1.1
=================================================

Release 1.0 drew 78.1 mW on the workload, and the power report put 30.9 mW
of it in the clock network. This run sizes the register tree to the
specification's 150 ps clock-pin slew at the typical corner instead of to the
drive of the largest buffer, builds the base and the ECO revision again on
the new tree, and fixes the review findings on 1.0. It ran in the working
tree at ``0e09f36`` and ``a6c60fb`` (CI's ``.ci/run`` passed on a clean clone
of ``0e09f36`` in 15 min 34 s) (flow at 8 threads, sign-off at 6 jobs),
on a new machine where release 1.0 was first rebuilt as the reference.

Release 1.0 rebuilt
-------------------

A checkout of ``c61d6c7`` built from synthesis to GDS at 6 threads on this
machine. Its final database has the SHA-256 of runs 10 and 13
(``9fe92693…``), so release 1.0 stays buildable from its commit and every
figure of 1.0 below is that of runs 10 and 13. The sign-off command's power
check on it (``--only power``) gives 78.14 mW, split as follows:

=========================  ==========
Group                      Power
=========================  ==========
Clock network              30.88 mW
Sequential cells           26.52 mW
Combinational cells        9.46 mW
SRAMs                      11.28 mW
Total                      78.14 mW
=========================  ==========

By instance, 29.13 mW of the clock network is in 1,946 ``sg13g2_buf_16``,
which is nearly every node of the register tree, and 1.4 mW more in 744 dummy
loads. The tree stage had offered the builder ``sg13g2_buf_8`` and
``sg13g2_buf_16`` and left the choice to it. A ``sg13g2_buf_16`` takes 143 fJ
a cycle at the typical corner against 37 fJ for a ``sg13g2_buf_4``, and at
most eight clock pins (about 25 fF) hang on a leaf, where a ``sg13g2_buf_4``
gives 60 to 80 ps of slew. The worst clock-pin slew of 1.0 was 68.3 ps, far
inside the 150 ps that the tree must meet.

The workload's activity also shows how often each clock gate is open (the
gated clock's toggle rate over ``clk_core``'s):

==========================  ==========  ==========
Gate                        Leaves      Open
==========================  ==========  ==========
Lanes (each)                629, 664    62%
Detection                   1,882       12.8%
Pairing                     961         5.7%
Peak search                 936         4.6%
Ring write FIFO             384         2.4%
Output FIFO                 512         0.1%
No gate                     2,974       100%
==========================  ==========  ==========

So the clock reaches about 4,100 flops in an average cycle, 2,974 of them on
no gate. Gating those would take an RTL change; the tree alone was tried first.

Tree trials
-----------

Six copies of the tree stage, each with the settings below, ran on this
run's stitched placement, followed by the clock tree repair stage. The clock
report gives insertion and skew on the placement estimate, one corner per
session. The power column is the clock network's group from ``report_power``
at the typical corner without activity, where every gate counts as open, so
it compares trees and is not a workload figure.

=====  ========  =======  ========  ======  ==========  ==========  ==========  ==========
Tree   Leaves    Nodes    Root      Dummy   Clock       Insertion   Skew        Setup
                                    loads   power       slow        slow        after CTS
=====  ========  =======  ========  ======  ==========  ==========  ==========  ==========
1.0    buf_16    buf_16   buf_16    yes     58.5 mW     2.631 ns    0.556 ns    -0.197 ns
A      buf_2     buf_4    buf_16    yes     25.9 mW     3.362 ns    0.798 ns    -0.199 ns
B      buf_4     buf_4    buf_16    yes     29.0 mW     3.319 ns    0.711 ns    -0.117 ns
C      buf_2     buf_4    buf_8     yes     24.1 mW     3.271 ns    0.822 ns    -0.200 ns
D      buf_2     buf_4    buf_8     no      21.2 mW     3.287 ns    0.801 ns    -0.162 ns
E      buf_4     buf_4    buf_8     no      24.4 mW     3.252 ns    0.799 ns    -0.191 ns
F      buf_4     buf_8    buf_8     no      26.3 mW     2.776 ns    0.609 ns    -0.170 ns
=====  ========  =======  ========  ======  ==========  ==========  ==========  ==========

The 1.0 row is the rebuilt release's own tree stages. A root of
``sg13g2_buf_16`` also put that master at 189 upper nodes, which a
``sg13g2_buf_8`` root removes (A to C). Without dummy loads (D) the skew did
not grow. Leaves on ``sg13g2_buf_2`` are the cheapest, but at the typical
corner 45 clock pins of trial D were over 130 ps before routing, too close to
the 150 ps limit once the wires are extracted. Nodes on ``sg13g2_buf_4``
(trials A to E) stretched the slow corner's insertion by 0.6 to 0.7 ns and its skew by
0.15 to 0.27 ns, most of it in the spread of leaves within one branch, which
the worst paths and the port registers pay for. Trial F keeps ``sg13g2_buf_8``
on the nodes and costs about 2 mW more than E without activity, for nearly the
skew and insertion of 1.0. Trial F is what ``flow/tree.tcl`` now builds. The
first attempt had started on trial E's settings and was stopped in the clock
tree repair once trial F's figures were in.

Base revision
-------------

The flow ran from the placement of this run through GDS at 8 threads. The
global route had no overflow, with setup at -0.233 ns and hold at +0.008 ns on
its estimate (1.0's rebuild: -0.267 and -0.007 ns). The detailed route ended
with no violation, and the routed repair took setup to +0.101 ns and hold to
+0.038 ns on the flow's own extraction.

The antenna stage stopped on its first pass: 25 nets were over the rule after
the repair, and after their diodes and one incremental route 3 nets still
were, each at a gate of the same net that had not been over the rule before
(``fanout6414/A``, ``fanout10894/A``, ``_62593_/A0``). The stage now repeats
its round on the nets still over the rule, up to three times. In the second
attempt the nets went from 25 to 3, 1 and 0 (31 diodes, 3 SRAM inputs driven
from past the keep-out). Each round routes the whole block incrementally, so
the stage took 37 min against 14 min in 1.0.

The routed repair's new count (review finding 5) shows where the old one fell
short::

    repair: round 1: 305 new, resized or moved cells, 486 routed nets to route again (0 unrouted by the resizer, 486 here)
    repair: round 2: 16 new, resized or moved cells, 44 routed nets to route again (44 unrouted by the resizer, 0 here)

Sign-off of the base (``make signoff-run SIGNOFF_RECORD=--record``, 6 jobs)::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record wrote the base's rows of ``runs/signoff.csv``. Its ECO rows are
still run 12's.

Before and after, with 1.0's figures from runs 10 and 13 (power by group from
1.0's rebuild above):

=====================================  ==========================  ==========================
Figure                                 1.0 (runs 10, 13)           1.1 candidate (run 14)
=====================================  ==========================  ==========================
Workload power                         78.14 mW                    61.46 mW (-21.3%)
Clock network                          30.88 mW                    14.40 mW
Sequential cells                       26.52 mW                    26.32 mW
Combinational cells                    9.46 mW                     9.46 mW
SRAMs                                  11.28 mW                    11.28 mW
Clock buffers                          1,946 buf_16, 22 buf_8,     1,405 buf_4, 563 buf_8,
                                       1 buf_2, 744 dummy loads    5 buf_16, 1 buf_2
Clock-pin slew, typical                68.3 ps                     80.5 ps
Insertion, mean, slow                  2.06 ns                     2.25 ns
Skew, slow                             0.512 ns                    0.694 ns
Port register skew                     not recorded                0.204 ns
Setup, func, slow / typ / fast         +0.293 / +1.611 / +2.239    +0.243 / +1.593 / +2.227 ns
Setup, shift, slow / typ / fast        +17.90 / +18.66 / +19.10    +17.82 / +18.64 / +19.09 ns
Hold, func, slow / typ / fast          +0.105 / +0.109 / +0.080    +0.104 / +0.080 / +0.016 ns
Hold, shift, slow / typ / fast         +0.105 / +0.109 / +0.080    +0.104 / +0.106 / +0.062 ns
Utilization, cells and macros          53.8%                       52.1%
Cell area                              1,297,909 µm²               1,233,591 µm²
Placed cells                           69,941                      69,347
Routed wire                            4,696 mm                    4,686 mm
Static drop                            0.058%                      0.056%
Mutants, all / control                 86.7% / 80%                 86.7% / 80%
Coverage, lines / branches             99.9% / 99.8%               99.9% / 99.8%
=====================================  ==========================  ==========================

The five ``sg13g2_buf_16`` are the SRAM branch's root and the delay cells that
the tree builder put ahead of it; the SRAM branch itself was not changed.
The clock network's power fell by 16.5 mW, more than the trials' ratio
suggested, because a leaf behind a gate costs power only while the gate is
open. The sequential cells did not change: their power is the flops' own
clock pins, which only more gating would reduce.

The fast corner's hold margin fell from +0.080 to +0.016 ns. It was not
traced to a cause in this run. The repairs fix hold to 20 and 50 ps of margin
on the flow's own estimates and parasitics, not on the sign-off command's.

The project's own checks on the final layout (``make check-final scan-flush
xcheck clock-final eco-figures pictures``, 4 threads, beside the ECO stage):
the floorplan and scan check passes, the scan flush passes on all 8 chains,
the four-state check finds no unknown output on the RTL or the final netlist.
The clock report on the sign-off command's parasitics, one corner a session:

==============================  ==========  ==========  ==========
Figure                          slow        typ         fast
==============================  ==========  ==========  ==========
Register insertion, mean        2.378 ns    1.495 ns    1.000 ns
Register skew                   0.729 ns    0.469 ns    0.330 ns
Worst clock-pin slew            131.5 ps    82.3 ps     53.0 ps
SRAM lead, mean                 0.717 ns    0.459 ns    0.325 ns
==============================  ==========  ==========  ==========

At the slow corner the SRAM lead runs from 0.442 to 0.893 ns, with SRAM read
setup at +0.257 ns (1.0: +0.360 ns), write setup at +1.020 ns (1.0: +1.014 ns)
and SRAM input hold at 60 ps of uncertainty at +0.042 ns. Hold buffers take
1.04% of the cell area (1.0: 0.86%). The clock report's insertion and skew
include the constraints' derates, so they differ from the sign-off command's
figures in the table above.

Review findings on 1.0
----------------------

Size. ``make unit-cells`` synthesizes the RTL with its hierarchy kept and
counts each unit: 57,297 cells and 9,082 flip-flops in all, against the flat
synthesis's 55,436 and 9,007 of the same RTL in this run, since no logic is
optimized across a unit's boundary. The detection unit is the largest
(16,613 cells), then each lane (7,074) and the input unit (7,036). The plan's
size section now gives these figures with run 01's 52,633 as the planned size.
The script was seen to fail on a missing RTL file and on a unit left as a
black box.

ECO figures in the log. ``make eco-figures`` keeps the measurement's verdict
in ``build/flow/logs/eco_signoff.log`` and prints that the run is a
measurement of the base at the ECO's bars, expected to fail, with the place of
its figures. Given a configuration that does not exist, the sign-off command
ended with exit 2 and ``make`` stopped with "the measurement did not complete
(exit 2)".

Antenna procedures. The report reader, the instance lookup and the point past
an SRAM keep-out now live in ``flow/antenna_pins.tcl``, read by the antenna
stage and the ECO stage and hashed as an input of both.

Repair count. See the base section: in round 2 all 44 nets to route again had
lost their wires in the resizer, which the old message counted as 0.

Layout. The routed picture of 1.0 shows the east edge and the north-east and
south-east corners empty while the lane channel carries the densest
horizontal routing. ``scripts/cell_spread.tcl`` and
``scripts/wire_by_region.tcl`` measured 1.0's rebuild at global placement,
global route and the final stage. On the final database 8.0% of the free
area lies in 50 µm bins with no cell, the south-east tile is at 5%
utilization, and that tile carries 1.0 mm of the 4,696 mm of wire. The empty
area comes from the placement density of 0.60 over a 52% core, which lets the
placer leave about an eighth of the free area where no net pulls cells. The
lane channel holds 40.3% of the routed wire and 39.2% of the clock wire on
26.3% of the core, and 53% of all Metal5 wire. Global placement was run again
with only the density changed, each followed by the tree stage's builder and a
global route with the flow's layers:

=====================================  ==============  ==============  ==============
Global placement density               0.60 (1.0)      0.54            0.70
=====================================  ==============  ==============  ==============
Signal HPWL                            2,694 mm        2,846 mm        2,495 mm
HPWL of nets over the lane channel     1,464 mm        1,530 mm        1,453 mm
Free area in empty 50 µm bins          7.7%            0.8%            18.2%
Bins, 95th percentile / densest        57% / 71%       52% / 62%       65% / 80%
Global-routed signal wire              3,369 mm        3,539 mm        3,155 mm
Clock tree wire                        278 mm          293 mm          259 mm
Wire in the lane channel               1,556 mm        1,607 mm        1,549 mm
=====================================  ==============  ==============  ==============

Filling the corners costs about 5% more wire, clock included, so the empty
corners cost no wire. Packing at 0.70 would save about 6% of the wire
(roughly 300 mm routed, 20 mm of it clock) but almost none of it in the lane
channel, whose wire is set by the bank rows facing it and the crossbar that
spans them, and it would take the densest bins from about 70% to over 90% by
the final stage, the condition in which repair cells landed hundreds of
microns away in run 09. The trials were not taken past global route
and their timing was not measured. The placement is left as it is for 1.1.

ECO revision
------------

At the ECO's bars the new base has 541 pins over 0.6 ns at the slow corner
(worst 0.873 ns; 1.0: 503 and 0.761 ns) and one hold endpoint at 60 ps of
uncertainty failing at the fast corner (-0.004 ns; 1.0: none), from
``make eco-figures``. The ECO stage started on the new base at 8 threads,
unchanged but for the shared antenna procedures. At the time of this record
its first pass had repaired setup to +0.122 ns and hold at 60 ps to +0.094 /
+0.050 ns (slow / fast) on its own extraction, with 1,256 new, resized or
moved cells and 8 diodes. A second pass changed 16 more cells (setup +0.111 ns,
hold at 60 ps +0.100 / +0.050 ns), and its route was running when this
record was written, 72 min into the stage.

The early run's ``tool:`` row in ``signoff/pending`` was tried again in CI's
run from the clean clone of ``0e09f36``: the same 8 of 24 exceptions match no
path on ``7_global.odb``, so the row stays.

Not done in this run
--------------------

- The ECO revision's sign-off and its frozen and budget checks on the new base.
- The hand-off views of either revision.
- Release 1.1 itself: one clean ``make signoff SIGNOFF_RECORD=--record
  THREADS=8`` from a clean clone of the release commit, then
  ``signoff run --release`` on each level.
- A cause for the lower hold margin at the fast corner (+0.016 ns).
