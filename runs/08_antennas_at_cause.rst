Run 08: antennas at their cause, and one clean pass
===================================================

Run 07 met setup and hold in both modes at every corner, and failed only on
the antenna stage: 28 nets over the rule and 29 nets left open at the diodes
of a repair that had stopped. This run finds where the violations come from,
fixes each class where it arises, tightens the base's slew repair for the
ECO, and rebuilds the block with one ``make signoff`` in a clean clone.

Where the violations came from
------------------------------

``scripts/antenna_classes.tcl`` lists every gate over the rule with its
driver, layer, ratio and routed length per layer. On run 07's repaired block
(``13_repair.odb``, before any post-route round) it found 30 nets and 31
gates:

==========================  =====  =======================================================
Class                       Gates  Typical case
==========================  =====  =======================================================
Repair buffer input         13     ``fanout3126/A`` (``sg13g2_buf_1``), 269 µm of Metal3,
                                   ratio 295 on Metal3
Logic gate input            12     ``_51694_/A2`` (``sg13g2_mux4_1``), 643 µm of Metal3
                                   from ``wire8238``, ratio 577
SRAM read net               5      ``wire11815/A`` on pilot 0's ``A_DOUT[54]``, 401 µm
                                   of Metal2 and 140 µm of Metal1, ratio 386 on Metal2
SRAM input                  1      pilot 0's ``A_DIN[60]``, 246 µm of Metal3, ratio 292
==========================  =====  =======================================================

By layer the worst ratios were on Metal3 (13 gates) and Metal4 (16 gates),
two on Metal2. Every case is one small gate (0.18 to 0.23 µm² of gate area)
at the end of 200 to 1,300 µm of Metal2 to Metal4, so the cumulative limit
of 200 is reached at about 200 µm of minimum-width wire. Three facts decide
the fix:

- The global-route repair of run 07 found 142 violations and fixed them with
  jumpers (``[INFO GRT-0302] Inserted 86 jumpers for 77 nets``). A jumper
  changes only the guide, and detailed routing left 20 nets over the rule.
  A diode serves whatever route the router takes, and one ``sg13g2_antennanp``
  raises the limit from 200 to 3,200 (the technology's
  ``ANTENNACUMDIFFAREARATIO``).
- Ten of the 30 nets were made by the repair on the routed block (its
  ``wire``, ``load_slew`` and ``hold`` buffers), after every antenna repair
  had run.
- A diode protects only the layers below the one through which the router
  joins it. On a trial round on run 07's repaired block, diodes that the
  repair added to routed nets were joined through Metal3 on some nets, which
  left the Metal2 below over the rule. A diode at an SRAM pin cannot be
  legalized at all (``DPL-0036``), because the pin keep-out surrounds it.

The fixes
---------

=====================  ==================================================================
Stage                  Change
=====================  ==================================================================
Global route           ``repair_antennas -diode_only`` with a 40% ratio margin. On run
                       07's global route it took 101 violations to 0 with 193 diodes and
                       no legalization failure. Tie nets are freed from their dont-touch
                       mark while the diodes go in (``ODB-0373`` otherwise).
Routed repair          A diode beside every input of a new cell whose net spans 100 µm or
                       more, placed before the changed nets are routed again.
Antenna stage          One diode per violating gate, added by the stage itself. A
                       violating SRAM input is driven instead from a ``sg13g2_buf_4``
                       placed 45 µm past its keep-out, with a diode beside the buffer.
                       The changed nets are unrouted and routed again from scratch inside
                       one incremental global route. The stage stops with an error on
                       any antenna net, routing violation or unrouted net after that one
                       round, and writes no database.
=====================  ==================================================================

Gates over the rule by class, from ``scripts/antenna_classes.tcl`` (run 07
before the fixes, run 08 with them):

=================================  =====  ======  =========  =====  ===============
Database                           Nets   SRAM    SRAM read  Logic  Repair buffer
                                          input   net        input  input
=================================  =====  ======  =========  =====  ===============
Run 07, after the routed repair    30     1       5          12     13
Run 08, after detailed routing     14     3       0          6      5
Run 08, after the routed repair    33     4       1          18     11
Run 08, after the antenna stage    1      0       0          0      1
Run 09, after detailed routing     13     0       0          7      6
Run 09, after the routed repair    21     0       2          12     7
Run 09, after the antenna stage    0      0       0          0      0
=================================  =====  ======  =========  =====  ===============

Run 07 had 20 nets after detailed routing, not sorted by class.

Trials of the antenna stage on run 07's repaired block (30 nets):

==========================================  ==========  ==========  ==========
Stage version                               Antenna     Routing     Unrouted
==========================================  ==========  ==========  ==========
Run 07 (repair, then unroute new diodes)    5           0           not counted
Repair's diodes, split SRAM input           5           0           3
Own diodes, changed nets rerouted           2           0           0
==========================================  ==========  ==========  ==========

The two nets left have their diodes 145 to 179 µm from the gate: the pilot
channel has no free site nearer, and letting the cells within 25 µm move
made no room. In the full flow these nets get their diodes at global route,
where every cell can still move.

Slew repair for the ECO
-----------------------

The flow repaired to the ECO revision's 0.6 ns from placement on (run 06 had
1,774 pins over 0.6 ns), so that the ECO would be left mostly with hold.

Clean pass and what failed
--------------------------

A clean clone of commit ``42a01ec`` ran ``make signoff SIGNOFF_RECORD=--record``
at 8 threads. While it was in the repair stage the clone pulled ``5ea0e64``,
which changes among the flow's inputs only the antenna stage (not yet run):
a trial of the stage on this build's routed block had shown that a violating
SRAM input on a tie net would stop it on the net's dont-touch mark, and that
the cells placed past the pilots' keep-outs landed up to 359 µm away in the
full pilot channel. Slack is the flow's own, on the kit's Liberty.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
place               41.8 min     WNS -0.067 ns, TNS -0.469 ns; 14,409 buffers
                                 (+9.1% cell area) against 10,594 (+6.2%) in run 07;
                                 51.6% utilization against 50.3%
stitch              2.6 min      WNS -0.191 ns
tree and cts        9.8 min      SRAM lead 0.907 ns; WNS -0.463 ns, hold +0.019 ns
groute              14.8 min     setup -0.136 ns after repair, -1.141 ns after
                                 legalization, rerouting and 293 diodes (145
                                 violations to 7); hold +0.022 ns
droute              61.0 min     0 violations; 14 antenna nets (run 07: 20)
repair              30.7 min     routed: setup -0.827 ns, hold -0.146 ns, 274 misses;
                                 616 new, resized or moved cells and 168 diodes;
                                 repaired and extracted: setup -14.193 ns, 935 misses
==================  ===========  ==================================================

The repair on the routed block failed. Its new buffers and diodes found no
free site near their nets in the input strip, where the extra placement
buffers had left none, and the legalizer took them far away::

     3    0.667    4.196    2.929   10.417 ^ load_slew15616/X (sg13g2_buf_1)
     2    0.555    2.211    0.895   13.017 v _62700_/Y (sg13g2_nor2_2)
     3    0.558    2.875    2.829   15.846 v wire15615/X (sg13g2_buf_1)
     1    0.464    6.003    6.575   22.421 ^ _62701_/Y (sg13g2_a21oi_1)

After the routed repair the cells and macros stood at 55.1% of the core
(74,240 cells, 1,346,279 µm²), against 53.7% for run 07's final layout.

The antenna stage of ``5ea0e64`` then took the repaired block's 33 nets to 1,
with 0 routing violations and 0 unrouted nets, and stopped as it should::

    antenna: 33 diodes added and 4 SRAM inputs driven from past the keep-out
    antenna: new cells at most 34.02 um from their gates (antenna_diode_27)
    antenna: 1 nets over the rule and 0 routing violations after one round
    FLOW FAIL: 1 antenna nets, 0 routing violations and 0 unrouted nets after the antenna round

The net left (``net15720`` at ``wire15719/A``) is one of the routed repair's
far-placed buffers. No GDS and no sign-off run exist for this build.

The 0.6 ns repair from placement on and the routed repair's diodes are
therefore taken out again (commit ``75f2efa``): the flow repairs to 0.9 ns
as in run 07, and the ECO carries the 0.6 ns repair (its trial on run 07's
base changed 1,115 cells, within the budget of 3% added and 3% moved).
