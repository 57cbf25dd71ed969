Run 15: release 1.1 attempted, stopped on the SRAM clock branch
================================================================

The release of 1.1 was started as one clean
``make signoff SIGNOFF_RECORD=--record THREADS=8`` from a clean clone. Its
base signed off, but a test of the ECO stage on run 14's base, run beside it,
showed that the ECO revision cannot sign off on this base: one net of the
SRAM clock branch has 0.65 ns of slew at the slow corner, over the ECO's
0.6 ns, and the ECO may not change the clock tree. The invocation was
stopped before its ECO stage. Two faults were found on the way and fixed in
the scripts, the ECO's port reference (``0bd4798``) and the SRAM branch
(this run's commit); the second needs the base built again, so release 1.1
has not been made.

Release invocation
------------------

A first clone of ``48f9a85`` was stopped 20 minutes in, during placement,
once the ECO's port reference fault below was found; a clean clone of
``0bd4798`` then ran from the start. Stage times at 8 threads:

==================  ===========
Stage               Time
==================  ===========
floorplan to PDN    0.3 min
global placement    1.1 min
placement           24.8 min
stitch, tree        3.3 min
clock tree repair   7.3 min
global route        15.0 min
detailed route      48.0 min
routed repair       42.5 min
antenna             26.3 min
final               2.3 min
==================  ===========

The databases equal run 14's up to the clock tree repair (same SHA-256) and
differ from global route on: the global route made 4 more vias and slightly
different usage on each layer at the same thread count, and everything
after it follows. The antenna stage needed two rounds (28 nets, then 2, then
0). Sign-off of the base in the invocation::

    SIGNOFF PASS mesa_bpd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup func +0.234 / +1.593 / +2.232 ns (slow / typ / fast), shift +18.82 /
+19.32 / +19.58 ns; hold func +0.106 / +0.083 / +0.018 ns, shift +0.106 /
+0.109 / +0.067 ns; clock-pin slew 80.5 ps at the typical corner; power
61.46 mW; static drop 0.055%; mutants 86.7% and 80%, coverage 99.9% and
99.8%; the worst data slew at the slow corner was 0.898 ns against the
0.9 ns limit. The invocation was stopped at 01:23, in ``make clock-final``,
so none of its ECO steps ran, and its ``--record`` rows were not committed:
``runs/signoff.csv`` keeps run 14's base rows, since the base will be built
again.

The base's fast-corner hold margin
----------------------------------

Run 14 left the base's hold margin at the fast corner at +0.016 ns (1.0:
+0.080 ns) without a cause; this run's base has +0.018 ns. The worst hold
path at that corner runs from the sample input ``in_i1[3]`` through its
input buffer to ``u_input.word[15]_reg``. The functional SDC references
every port delay to the register clock pin nearest the mean clock arrival,
and picks that pin when the SDC is read. The sign-off command reads it over
its own extraction, one corner at a time, and picked
``u_peak.input_m1_top[0]_reg/CLK`` (0.893 ns at the fast corner); the input
register is clocked at 1.044 ns, and the hold check pays the difference.

The flow's stages read the SDC before their extracted parasitics.
``scripts/port_reference.tcl`` loads a routed stage as the routed repair
does, reports the pin picked and the worst hold path from the sample inputs
at the fast corner, then reads the stage's extraction, and the SDC once
more:

========================================  =================================  =============================================
Routed repair's database                  1.0 (rebuild of ``c61d6c7``)        run 14
========================================  =================================  =============================================
Pin picked as the stage reads the SDC     ``u_detect.lag_index[11]_reg``      ``g_lane[1].u_lane.input_tag[18]_reg``
Worst input hold, that pin                +0.041 ns                           +0.087 ns
Pin picked over the extraction            ``u_xbar.g_bank[0].b_read_q[21]``   ``g_lane[0].u_lane.partial_im_carry[27]_reg``
Worst input hold, that pin                +0.043 ns                           -0.012 ns
========================================  =================================  =============================================

On 1.0's tree both picks gave the same hold within 2 ps. On run 14's tree
the pin picked before the extraction lies on a lane's gated branch, about
0.1 ns after the extracted mean at the fast corner, so the routed repair
saw the input registers' hold with about 0.1 ns to spare and buffered none
of them. That is the cause. The base still meets hold at every corner, and
the routed repair was not changed in this run.

The ECO stage had the same fault, and there it breaks the ECO's bar: on run
14's base it saw ``in_i1[3]`` at +0.077 ns with 60 ps of uncertainty, where
the pin picked over its extraction gives -0.017 ns, and the base's
measurement at the ECO's bars had already shown that endpoint at -0.004 ns.
Since ``0bd4798`` the ECO stage reads its constraints after the base's
extraction and prints the pin picked.

ECO stage on run 14's base
--------------------------

The ECO stage of ``0bd4798`` ran on run 14's final database in the working
tree at 4 threads, beside the release, in 171 min (two rounds, each with a
closing pass, and one antenna pass):

=================================  ====================  ====================  ====================
Step                               Misses (slew, load)   Slow setup, hold      Fast setup, hold
=================================  ====================  ====================  ====================
base at the ECO's margins          625                   +0.120, +0.042 ns     +2.160, -0.031 ns
round 1, transitions repaired      1                     +0.123, -0.069 ns     +2.160, -0.070 ns
round 1, hold repaired             1                     +0.123, +0.097 ns     +2.160, +0.050 ns
round 1 closed                     3                     +0.167, +0.083 ns     +2.172, +0.045 ns
round 2 closed                     3                     +0.181, +0.100 ns     +2.172, +0.050 ns
=================================  ====================  ====================  ====================

Port delays were referenced to ``g_lane[0].u_lane.input_pilot_re[7]_reg/CLK``.
888 cells added (248 hold buffers, 11 diodes), 473 resized, 246 moved; 0
routing violations, 0 antenna nets, 0 open nets. The sign-off command's
timing groups on it (``--only timing``, 4 jobs)::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst sram_clock_leaf_5/A 0.6493 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst sram_clock_leaf_5/A 0.6493 ns (at most 0.6)

Hold at 60 ps is now met at every corner (func +0.136 / +0.124 / +0.062 ns),
with setup at +0.301 / +1.603 / +2.235 ns. The stage's own count ended at
three misses, which it did not repair; the sign-off command found one pin
over, in the SRAM clock branch, which the stage holds as frozen. Equivalence,
frozen, the budgets and the layout checks were not run on this test.

The SRAM clock branch
---------------------

``flow/cts.tcl`` builds the SRAM branch with the tree builder from a root
buffer at the port, then puts a ``sg13g2_buf_8`` beside each of the 14 SRAM
clock pins and delay cells ahead of the root. On the sign-off command's
slow extraction of run 14's base (``probe`` lines, nets at the slow corner):

==============================  ==========  ================================================
Pin                             Slew        Net
==============================  ==========  ================================================
``sram_clock_root/A``           0.510 ns    from the delay cell at the port, 804 µm
``sram_clock_leaf_5/A``         0.680 ns    ``clkbuf_1_1_0_sram_clock``, 7 leaves, 774 x 927 µm
``sram_clock_leaf_4/A``         0.587 ns    same net
``sram_clock_leaf_0/A``         0.248 ns    ``clkbuf_1_0_0_sram_clock``, 7 leaves, 825 x 450 µm
==============================  ==========  ================================================

The builder stops splitting at the fanout limit, which the SDC sets to 8,
so it made two buffers of 7 leaves each; their global-route guides cover
about 4.3 mm (Metal4 and Metal5) for the northern one. It also moves the
root buffer from the port to the branch's centre, so the delay cell that
sets the SRAM lead, placed at the port, drives 0.8 mm. The placement
estimate gave these nets 0.13 to 0.15 ns, which is why no stage saw them.
Both were in 1.0's tree too; 1.0's ECO passed because its routes stayed
under 0.6 ns. The static-drop check's worst point on both grids is also at
``clkbuf_1_1_0_sram_clock``.

The builder was run on run 14's tree stage with other settings, stopping
after the lead loop (placement estimate, slow corner):

===========================  ===========  ==========  ===========  ===================  ===========
Branch                       Buffers      Widest net  Leaf input   SRAM arrivals        Lead
===========================  ===========  ==========  ===========  ===================  ===========
run 14, root moved back      3            772 x 927   0.130-0.153  1.212-1.245 ns       0.865 ns
fanout 3, root moved back    15, 2 loads  743 x 43    0.035-0.059  1.363-1.402 ns       0.711 ns
fanout 2, root moved back    21, 2 loads  62 x 441    0.030-0.048  1.375-1.408 ns       0.701 ns
===========================  ===========  ==========  ===========  ===================  ===========

The builder's sink clustering settings did not change the branch. A
fanout of 3 gives nets of at most about 800 µm with 15 buffers; a fanout of
2 shortens them further for 6 more ``sg13g2_buf_16`` and no gain in the
arrivals. ``flow/cts.tcl`` now caps the fanout at 3 while it builds the
branch, restores 8 after it, and puts the root back beside the port.

The tree stage's database is unchanged, so the clock tree repair and the
global route ran again from run 14's tree stage in the working tree (8
threads). The repair found the same setup and hold after the trees as
before (-0.170 ns and +0.017 ns on the placement estimate; run 15's release:
-0.170 and +0.018 ns), with one ``sg13g2_dlygate4sd2_1`` ahead of the branch
for a lead of 0.711 ns on the estimate. The global route had no overflow,
and setup and hold on its estimate after repair were -0.199 and +0.013 ns
(run 14: -0.233 and +0.008 ns). The branch's global-route guides:

===================================  ============================  ============================
Net                                  run 14                        this run
===================================  ============================  ============================
Longest branch net                   about 4,350 µm, 7 leaves      about 1,880 µm, 3 pins
Delay cell to root                   about 930 µm, ``buf_2``       about 70 µm
Root to the branch's first buffer    about 80 µm                   about 900 µm, ``buf_16``
===================================  ============================  ============================

The detailed route of this base then ended with no routing violation (18
antenna nets, left to the antenna stage). On the
flow's own slow-corner extraction of the detailed route (before the routed
repair), the worst pin of the SRAM branch is ``sram_clock_leaf_5/A`` at
0.302 ns; on the same stage and extraction of the release invocation's base
it was 0.670 ns (``sram_clock_leaf_4/A`` 0.571 ns, the root's input
0.513 ns). The routed repair and the later stages were running at the time
of this record, and the sign-off command has not read this base.

Not done in this run
--------------------

- The base with the new SRAM branch past detailed route, its sign-off, and
  the SRAM lead, read setup, write setup and SRAM input hold on it. The lead
  on the estimate is 0.711 ns against run 14's 0.885 ns, so the read setup
  margin (+0.257 ns in run 14) may shrink.
- The ECO on that base and its sign-off.
- Release 1.1.
- The routed repair still reads the SDC before its extraction (the base's
  fast hold margin).
