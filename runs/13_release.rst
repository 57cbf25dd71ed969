Run 13: both revisions from one invocation, and release 1.0
==========================================================

A clean clone of ``c61d6c7`` ran one
``make signoff SIGNOFF_RECORD=--record THREADS=8``: synthesis to GDS, the
base's sign-off run, the project's own checks, the base views, the ECO stage
on the base's routed database, the ECO's sign-off run and own checks, and
the ECO views. Nothing was pulled into the clone while it ran. Then
``signoff run --release`` ran on each level from the same clone, with its
own ``--out``: the base's while the invocation went on with the base views
and the ECO stage (6 jobs beside the flow's 8 threads), the ECO's once the
ECO's sign-off run had ended.

Base revision
-------------

The base stages and their inputs have not changed since ``4d5558b`` (run
10), and at the same thread count the run repeated it exactly: every stage
log from placement to the final stage equals run 10's once times are left
out, and the final database has the same SHA-256 as run 10's
(``9fe92693…``). The GDS differs only in its time stamp. Stage times at 8
threads:

==================  ===========
Stage               Time
==================  ===========
synthesis           1.1 min
floorplan to PDN    0.4 min
global placement    1.4 min
placement           24.2 min
stitch, tree        3.1 min
clock tree repair   8.1 min
global route        16.4 min
detailed route      57.0 min
routed repair       33.9 min
antenna             14.1 min
final               1.4 min
==================  ===========

Sign-off of the base in the invocation::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal run 10's to the last digit, so ``--record`` left
``runs/signoff.csv`` unchanged: setup func +0.293 / +1.611 / +2.239 ns
(slow / typ / fast), shift +17.90 / +18.66 / +19.10 ns; hold func +0.105 /
+0.109 / +0.080 ns, shift +0.105 / +0.109 / +0.080 ns; no slew or load miss;
0 antenna nets, 0 DRC markers (main rules), LVS clean; utilization 53.8%
(69,941 cells, 1,297,909 µm²); clock skew 0.512 ns, insertion 2.06 ns,
clock-pin slew 68.3 ps; power 78.1 mW, static drop 0.058%; mutants 86.7% and
80%, coverage 99.9% and 99.8%.

The project's own checks in the invocation: the floorplan and scan check on
the final layout passes, the scan flush passes on all 8 chains (1,277 to
1,278 flops on ``clk_core``, 65 on ``clk_tref``), the four-state check finds
no unknown output on the RTL or the final netlist, and the clock report
gives the same SRAM lead (0.440 to 0.794 ns at the slow corner) as run 10.
``make views-base`` took 577 s; its timing reports equal run 10's (func
setup +0.117 / +1.524 / +2.164 ns, hold +0.059 / +0.073 / +0.046 ns on the
kit's Liberty, 0 failing endpoints in every report).

Release of the base::

    signoff run signoff/mesa_bpd.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 33.5 min beside the flow. ``record`` is judged in a release: all 18
of the run's main figures lie within 2% of ``runs/signoff.csv``. The
``early/`` row in ``signoff/pending`` (the early run's exception match, a
``tool:`` row) covers only the early run and did not bar the release.

ECO revision
------------

The ECO stage (``flow/eco.tcl``, unchanged since ``f303005``) ran on the
base's routed database at 8 threads in 4,688 s, in one round with its
closing pass and one antenna pass. Every figure that it printed equals run
12's, and its database has the same SHA-256 as run 12's (``4804f7aa…``),
although run 12 ran at 6 threads:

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

857 cells added (206 hold buffers, 10 diodes), 462 resized, 242 moved;
0 routing violations, 0 antenna nets, 0 open signal nets.

Own checks in the invocation: ``scripts/eco_frozen.tcl`` passes (die,
core, 10 macros and 9,014 flops, latches and clock gates equal the base's),
and ``scripts/eco_budget.tcl`` passes::

    cells_added        857 (1.225%)                         at most 3%     PASS
    cells_moved        242 (0.346%)                         at most 3%     PASS
    hold_area          1.109% (890 cells, 14533.3 um2)      at most 8%     PASS
    setup_wns_slow     0.121 ns                             at least 0     PASS
    setup_wns_typ      1.525 ns                             at least 0     PASS
    setup_wns_fast     2.165 ns                             at least 0     PASS

Sign-off of the ECO in the invocation::

    SIGNOFF PASS mesa_bpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was compared this time (it was not applicable in run 12, whose
clone stood outside the project's folder tree). The figures equal run 12's,
so ``--record`` left the ECO rows of ``runs/signoff.csv`` unchanged: setup
func +0.354 / +1.615 / +2.242 ns; hold at 60 ps func +0.099 / +0.099 /
+0.073 ns; no pin over 0.6 ns; frozen passes with 847 added, 462 resized,
242 moved and 3,817 nets rerouted (the command's own counts); equiv passes
against the base's final netlist; utilization 54.1%; power 78.3 mW, static
drop 0.056%.

Release of the ECO revision, started when the invocation's ECO sign-off
run started, on the same files and beside it (6 jobs)::

    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <own folder>
    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 40.6 min. In a release, coverage binds by the design's own bench
alone: 99.9% of lines and 99.6% of branches. The release began before the
invocation's ECO run had ended, so that both would land in the session;
both read the same ECO files, and ``record`` compared with the committed
rows, which the invocation's ``--record`` left unchanged.

The repair stage's net count
----------------------------

Run 10's routed repair reported ``0 routed nets unrouted`` in its second
round for 8 changed cells, and run 13 repeated it. A probe on run 10's
``13_repair_1.odb`` found why. Loaded from the file, 68,833 nets have
wires, and an in-session ``detailed_route`` followed by
``global_route -start_incremental`` keeps all of them. Repeating round 2
from that database at 4 threads, the count stayed at 68,833 through the pin
keep-outs, ``remove_fillers``, ``-start_incremental``, the placement
estimate, the SPEF and ``repair_design``, and fell to 68,818 after
``repair_timing -setup`` and to 68,813 after ``repair_timing -hold``: the
resizer itself drops the wires of the nets that it edits. When the stage
then looks for changed nets with wires, none is left, so its count covers
only nets that still had wires (in round 1, nets of cells moved in
legalization) and understates what is routed again. The routing is not
affected: ``global_route -end_incremental`` and ``detailed_route`` route
every net without a wire, and routing and LVS pass in both runs. The
message is unchanged in the flow, because the base stages are held as they
are for the release.

The invocation ended with exit status 0 after 5 h 42 min (03:18 to 09:01,
8 threads). ``make views-eco`` took 546 s, and its timing reports equal run
12's (func setup +0.121 / +1.532 / +2.163 ns, hold at 60 ps +0.053 / +0.065
/ +0.041 ns on the kit's Liberty, 0 failing endpoints in every report).
