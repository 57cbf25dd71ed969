Run 20: release 2.0, the routed block closed along its wires
=============================================================

Run 19b's base failed ``electrical`` on nine pins that the routed repair
left: seven over 0.9 ns and two outputs of pilot SRAM 2 at 204 and 199 fF
against 64 fF. This run finds their cause, adds a closing stage for it, and
builds and signs off the base and the ECO revision again.

Cause
-----

The nine pins lie on five nets, each routed about 1.5 mm while its pins
are 170 to 415 µm apart (the closing stage's own listing on run 19b's
repaired block)::

    close: repaired:   pilot_wr_word\[20\], 1568 um routed, pins 415 um apart
    close: repaired:   u_pilot.read_data\[2\]\[3\], 1506 um routed, pins 329 um apart
    close: repaired:   u_pilot.read_data\[2\]\[2\], 1495 um routed, pins 292 um apart
    close: repaired:   u_pilot.g_pilot\[2\].u_ram.rdata\[13\], 1512 um routed, pins 214 um apart
    close: repaired:   u_pilot.g_pilot\[2\].u_ram.rdata\[7\], 1572 um routed, pins 170 um apart

Pilot SRAM 2 stands at x = 10 to 795 µm, y = 193 to 257 µm, with its pins on
its south edge. Its read registers for bits 7 and 13 were placed north of it
(``u_pilot.read_data[2][13]_reg`` at 54, 295 µm), so the wire from
``A_DOUT[7]`` runs east along the south edge on Metal3 to x = 798 µm, north
on Metal4 just past the macro's east end, and back west along the
north edge (the DEF of run 19b's final database): 1.57 mm of wire. The router
found no way across the macro's body, and the grid holds TopMetal1. The other
three nets run round bank 2 and ring 0, or round pilot SRAM 2, in the same
way. The routed repair sizes and buffers on a Steiner tree of the pin
places, which runs straight through the macro: it put a buffer
(``wire11883``) beside the read register for ``A_DOUT[7]`` and a buffer
chain for ``pilot_wr_word[20]`` whose first buffer sat 400 µm away across
two macros, and its second round saw the same misses and again changed
nothing that the router could not undo.

The placement cause, read registers on the far side of their SRAM, is not
removed in this run.

Closing stage
-------------

``flow/route_buffer.tcl`` reads a net's routed wire as a graph (segment
ends, segments split where another end lies on them, and the nodes on one
pin's shape joined, since the router may run a net through a pin). It
follows the wire from the driver and puts a ``sg13g2_buf_8`` 10 µm from the
driver along the wire, then one every 350 µm, none within 150 µm of the
farthest load. Each load goes to the last buffer before the point where its
own wire leaves the path to the farthest load. The legalizer moves each
buffer to the nearest free site.

``flow/close.tcl`` (stage ``13_close``) buffers in that way every net with a
slew, capacitance or fanout miss, routes the changed nets, checks the
antenna rule, extracts and counts again, for up to three rounds, and stops
on any miss, routing violation or antenna net left. The ECO stage
(``flow/eco.tcl``) gets a detour pass after each round's route: the nets
that miss its limits with at least 300 µm of wire, half as long again as
their pins' half perimeter, are buffered the same way. It also stops on any
slew or load miss left after its last round.

Seen to fail: with ``CLOSE_ROUNDS=0`` on run 19b's repaired block the stage
counted the 9 misses on 5 nets and stopped::

    FLOW FAIL: 5 nets still miss a slew, capacitance or fanout limit after 0 rounds, see reports/13_close_*_checks.rpt

A first trial of three rounds on the same block closed four of the five
nets in its first round and stopped in its second: the wire of ``A_DOUT[7]``
reached three of its loads only across a diode's pin, so the graph did not
reach them. The pin join above was added for it.

Run 20a: closing before the antenna stage
-----------------------------------------

A clean clone of ``3604e05`` with the build folder of run 19b copied in, at
8 threads::

    make signoff SIGNOFF_RECORD=--record THREADS=8

Every stage up to the routed repair kept run 19b's content stamps and was
not redone. The closing stage (then between the routed repair and the
antenna stage) took 17.9 min: one round, 22 buffers on the five nets, the
farthest legalized 102 µm from its place on the wire, 29 nets routed
again, and no miss left on its own extraction. The antenna stage (23.3 min)
added 19 diodes and 4 SRAM pin buffers in two rounds, as in run 19b.

Sign-off of the base::

    SIGNOFF FAIL mesa_bpd (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pilot.g_pilot[3].u_ram.u_macro/A_DOUT[51] 64.45 fF (at most 64)

No slew is over 0.9 ns. The pin was not among the closing stage's misses.
Taking the antenna stage's diodes for its cause, the closing stage was moved
after the antenna stage, so that it is the last stage to change the layout,
and given an antenna check (``1b7adce``). Setup +0.348 ns, hold +0.072 ns,
63.61 mW. The ECO stage of run 20a ran on this base until its first
detour pass had routed (24 buffers on 6 nets, no routing violation, 10
antenna nets repaired by its antenna pass) and was then stopped: a trial of
the detour pass, not a release candidate.

Run 20b: closing after the antenna stage
----------------------------------------

A clean clone of ``1b7adce`` with run 19b's build folder up to the antenna
stage copied in, at 8 threads, the same command. The antenna stage kept run
19b's stamp. The closing stage took two rounds: the first buffered six nets
(the five above and ``_22413_``, 467 µm routed with 9 loads, over its limit
after the antenna stage), 23 buffers; the second one more net, the output
of one of those buffers. Its own count ended at none. Sign-off of the base::

    SIGNOFF FAIL mesa_bpd (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pilot.g_pilot[3].u_ram.u_macro/A_DOUT[51] 64.43 fF (at most 64)

The same pin again, with the closing stage after the antenna stage, so the
diodes were not its cause. A session of its own on the closed block and its
extraction gave the reason::

    A: count 0                                  (sta::max_capacitance_violation_count)
    report_check_types -max_capacitance -violators      (lists no pin)
    report_check_types -max_capacitance -max_count 2
    u_pilot.g_pilot[3].u_ram.u_macro/A_DOUT[51]    0.06    0.06   -0.00 (VIOLATED)
    u_pilot.g_pilot[3].u_ram.u_macro/A_DOUT[49]    0.06    0.06    0.00 (MET)

OpenSTA's violator list and count leave out a pin a fraction over its
limit, and the closing stage, the routed repair and the ECO stage all read
that list. The net's extracted capacitance was the same in the stage's and
in the new session's extraction (55.18 fF before the corner's 1.12). The
closing stage now counts its misses in a session of its own
(``flow/close_check.tcl``, ``3374e4f``, first written for a cause that
turned out wrong) from the full listing of the worst 2,000 pins of each
kind. A pin within 1% of its limit counts as a miss (``d31731f``). The ECO
stage's detour pass and its final stop read the same listing with no
margin. Run 20b's ECO stage was stopped in its first round.

Run 20c: the release run
------------------------

A clean clone of ``d31731f`` with run 20b's build folder copied in, up to the
antenna stage (run 19b's stamps throughout), at 8 threads::

    make signoff SIGNOFF_RECORD=--record THREADS=8

It started at 08:31. The clone was brought to ``0e51090`` at 08:41, before
the ECO stage started; that commit changes only ``flow/eco.tcl`` (a miss
left after the ECO's last round is buffered along its wire before the stage
stops) and documents. The closing stage took 39.4 min in two rounds. The
first buffered seven nets, the five of run 19b, ``_22413_`` (467 µm routed,
9 loads) and pilot SRAM 3's ``rdata[51]`` (243 µm, the pin of run 20b), with
24 buffers; the second buffered the output net of ``_22413_``'s buffer
(447 µm, 9 loads) with one more. Its own count then read no miss, with setup
+0.125 ns at slow and hold +0.045 ns at fast on the flow's extraction::

    close: round_2: 0 slew, capacitance and fanout misses on 0 nets

Base
~~~~

Sign-off in the invocation::

    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.347 ns and hold +0.072 ns over both modes and all corners, power
63.61 mW on the workload, cell area 1,268,900 µm², 4.97 m of wire, 56,214
cells at synthesis, the bench 16 of 16, the seven planted faults caught,
gate simulation 24 of 24, mutants and coverage passed. ``--record`` rewrote
the base's rows of ``runs/signoff.csv``.

The own checks that follow in ``make signoff`` stopped at
``check-clock-guards``: its fanout case plants a ninth load on a tree net and
requires the column pass to stop on it, but one of the loads that it took
lay 885 µm away across a column, the pass moved that load to another driver,
and the net was back at eight loads, so the guard had nothing to stop on.
The planted fault now takes the loads nearest the net's driver
(``483c463``). The own checks were then run by hand on the same build, at 4
threads, beside the ECO stage.

The base's own checks, by hand on the same build at 4 threads after
``483c463`` (``make check-final scan-flush xcheck clock-final eco-figures
pictures check-clock-guards check-reset-cones``, exit 0):

=======================================  =======================================================
Check                                    Result
=======================================  =======================================================
``make check-final``                     all targets met; chains 1,289 to 1,290 flops and 65;
                                         77 spare clusters, 0.98% of 70,645 instances, farthest
                                         flip-flop 191.8 µm; the six planted spare faults caught
``make scan-flush``                      SCAN FLUSH PASS
``make xcheck``                          XCHECK PASS on the RTL and the final netlist
``make clock-final``, slow corner        register skew 0.709 ns, SRAM lead 0.735 to 0.972 ns
                                         (mean 0.872), read setup +0.450 ns, write setup
                                         +0.321 ns, hold-buffer share 0.67%
``make check-clock-guards``              all three guards stopped on their planted faults
``make check-reset-cones``               PASS (155 and 66 startpoint flops)
``make eco-figures``                     601 pins over 0.6 ns at slow, worst ``wire11811/A``
                                         0.838 ns; no load over its limit
=======================================  =======================================================

Sign-off's electrical check on the base: worst slew 0.838 ns
(``wire11811/A``, slow), worst SRAM output 60.1 fF (pilot SRAM 3's
``A_DOUT[49]``), worst fanout 8 of 8. Static drop 0.039% (VDD). Coverage
99.9% of lines and 99.6% of branches by the design's own bench; mutants 86.7%
(all modules) and 90.0% (control logic).

The layout picture and the congestion map in ``doc/`` are run 20c's.

The base passed ``--release`` on the same build (``signoff run
signoff/mesa_bpd.toml --release -j 4 --out build/signoff-release/mesa_bpd``)::

    SIGNOFF PASS mesa_bpd: 31 passed; not applicable: frozen, rebuilt, levels

``make views-base`` (4 threads, 780 s): the reports on the written SDC files
read +0.125 ns of setup (functional, slow) and +0.045 ns of hold (functional,
fast) on the kit's Liberty, with no failing endpoint in any mode or corner.

ECO revision
~~~~~~~~~~~~

The ECO stage started at 09:14 beside the base's sign-off run, on the run
20c base. Its first round repaired, routed and extracted (17 slew,
capacitance and fanout misses left by the violator count), then its detour
pass buffered six nets routed round a macro with 24 buffers, routed them
and repaired 8 antenna nets (4 misses left, fast hold +0.032 ns at 60 ps),
and its closing pass repaired the rest (no miss, fast hold +0.050 ns before
routing). The stage ended after that one round, in 112 min, with no slew,
capacitance or fanout miss on the full listing, setup +0.147 ns at slow and
fast hold +0.043 ns at 60 ps on its own extraction::

    eco: 1022 cells added (287 hold buffers, 8 diodes), 513 resized, 248 moved

The detour pass's buffers: ``pilot_wr_word[19]`` (1,260 µm, 4),
``net8611`` (2,167 µm, 6), ``pilot_wr_word[41]`` (1,033 µm, 3), ``net8646``
(2,053 µm, 6), ``u_pilot.read_data[0][3]`` (1,483 µm, 4) and ``_26346_``
(496 µm, 1).

The invocation had stopped after the base's own checks, so the ECO's
sign-off run and checks were started on the same build once the stage had
ended (``make signoff-eco SIGNOFF_RECORD=--record THREADS=8``)::

    SIGNOFF PASS mesa_bpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.352 ns and hold +0.073 ns at 60 ps over both modes and all corners,
63.89 mW. ``make eco-check``: frozen PASS (die, core, 10 macros, 9,177
flops, latches and clock gates, 1,001 spare cells); budget PASS, 1,022 cells
added (1.43%), 248 moved (0.35%), hold cells 1.02% of cell area, setup
+0.147/+1.529/+2.171 ns at slow/typical/fast. ``--record`` rewrote the ECO's
rows of ``runs/signoff.csv``.

The ECO revision passed ``--release`` on the same build (``signoff run
signoff/mesa_bpd_eco.toml --release -j 8 --out
build/signoff-release/mesa_bpd_eco``)::

    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults

``make views-eco`` (4 threads, 849 s): +0.147 ns of setup (functional, slow)
and +0.043 ns of hold at 60 ps (functional, fast) on the kit's Liberty, no
failing endpoint in any mode or corner.

Not done
--------

- No layout run from synthesis at one commit: the stages up to the antenna
  stage are run 19b's (``d104bec``), reused by their content stamps.
- The placement cause of the detours is not removed.
- The register skew of 0.709 ns misses the 0.5 ns aim; not traced.
- CI was not run again after ``7a12f13``.
