Run 12: the ECO revision on run 10's base
=========================================

Run 10's base signed off, so the ECO stage of ``f303005`` (unchanged since)
ran on it. To keep it from waiting for the base's own checks and views, it
ran outside run 10's invocation: a clean clone of ``cd9234b`` whose
``build/flow`` held copies of run 10's ``14_final`` database, DEF and
netlist and its ``1_synth.v``, running ``flow/eco.tcl`` at 6 threads, then
the stream, ``scripts/eco_frozen.tcl``, ``scripts/eco_budget.tcl``, the
ECO's sign-off run (``--record -j 12``) and ``make views-eco`` at 8 threads.
Run 10's invocation was stopped as its own ECO stage began.

Stage
-----

The stage took 5,022 s in one round, with its closing pass and one antenna
pass. The stage's own timing, on its own extraction:

=================================  ====================  ====================  ====================
Step                               Misses (slew, load)   Slow setup, hold      Fast setup, hold
=================================  ====================  ====================  ====================
base at the ECO's margins          594                   +0.117, +0.039 ns     +2.166, +0.024 ns
transitions repaired               0                     +0.117, +0.039 ns     +2.166, -0.035 ns
hold repaired (50 ps margin)       0                     +0.117, +0.051 ns     +2.166, +0.050 ns
first route (1,564 nets)           6                     +0.127, +0.016 ns     +2.165, +0.036 ns
closing pass (191 nets)            0                     +0.127, +0.054 ns     +2.165, +0.050 ns
antenna pass (3 nets, 4 diodes)    0                     +0.121, +0.053 ns     +2.164, +0.048 ns
=================================  ====================  ====================  ====================

It ended with 0 routing violations, 0 antenna nets and 0 open nets. The
farthest new cell was legalized 151 µm from where the repair put it
(``wire12967``).

Budget and frozen checks
------------------------

::

    cells_added        857 (1.225%)                         at most 3%     PASS
    cells_moved        242 (0.346%)                         at most 3%     PASS
    hold_area          1.109% (890 cells, 14533.3 um2)      at most 8%     PASS
    setup_wns_slow     0.121 ns                             at least 0     PASS
    setup_wns_typ      1.525 ns                             at least 0     PASS
    setup_wns_fast     2.165 ns                             at least 0     PASS

The counts are against the base's 69,951 instances without fillers; 206 of
the added cells are hold buffers and 10 are diodes, and 462 cells were
resized. ``scripts/eco_frozen.tcl`` passed: every macro's place and
orientation and every flop's master and place are the base's.

Sign-off
--------

::

    SIGNOFF PASS mesa_bpd_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock is not applicable here because the clone stood outside the
project's folder tree, so the locked limits were not compared in this run;
run 10's base run compared them and passed.

==========================  ======================================================
Check                       Result
==========================  ======================================================
setup, func                 +0.354 / +1.615 / +2.242 ns (slow / typ / fast)
setup, shift                +17.924 / +18.686 / +19.120 ns
hold at 60 ps, func         +0.099 / +0.099 / +0.073 ns
hold at 60 ps, shift        +0.099 / +0.099 / +0.073 ns
electrical                  no pin over 0.6 ns, no load over Liberty's limit
frozen                      pass: 847 added, 462 resized, 242 moved, 3,817 nets
                            rerouted (the command's own counts)
equiv                       pass against run 10's final netlist
antenna, routing, LVS, DRC  pass, 0 DRC markers
utilization                 54.1%
clock skew, insertion       0.520 ns, 2.06 ns; clock-pin slew 68.3 ps
power, static drop          78.3 mW, 0.056%
mutants, coverage, bench,   pass
gatesim, crossings
==========================  ======================================================

The figures are in ``runs/signoff.csv`` under ``mesa_bpd_eco``. Not done: the
ECO was not built in the same invocation as the base, and neither level was
run with ``--release``.

Hand-off views of the ECO revision
----------------------------------

``make views-eco`` (504 s at 8 threads) wrote under ``build/views/eco/`` the
GDS, database, netlist, abstract LEF, the SDC of both modes, the sign-off
command's SPEF and a Liberty model for each corner, and setup and hold
reports. Their worst slacks on the kit's Liberty, with 0 failing endpoints
in every report:

=============================  ==========  ==========  ==========
Mode, check                    slow        typ         fast
=============================  ==========  ==========  ==========
func setup                     +0.121 ns   +1.532 ns   +2.163 ns
func hold (60 ps)              +0.053 ns   +0.065 ns   +0.041 ns
shift setup                    +17.916 ns  +18.679 ns  +19.114 ns
shift hold (60 ps)             +0.053 ns   +0.065 ns   +0.049 ns
=============================  ==========  ==========  ==========
