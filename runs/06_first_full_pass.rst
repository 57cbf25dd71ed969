Run 06: first full pass to GDS and the whole sign-off
=====================================================

Two builds reached GDS. The development build in ``build/flow`` ran the
stages one by one while they were written (commits ``0aa8c50`` to
``afa9f12``), and showed the faults below. The recorded build is a clean
clone of commit ``7b5117f`` (its stage stamps match that commit's flow; the sign-off configuration is that of ``9ffabbb``), made by ``make gds`` at 8 threads, on
which the whole sign-off run and the project's own checks were made.

Faults found on the development build
-------------------------------------

Detailed routing stopped at once on the old layer flags::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

At global route, the clock nets took Metal2 and Metal3, while the tree had
been built for Metal4. Four 450 µm branches then had 1.56 ns edges at their
leaf buffers and the hold slack fell to -0.823 ns. Routing the clock nets on
Metal4 and Metal5 brought the global-route hold slack to -0.056 ns before
repair, with setup unchanged at -0.474 ns::

    clkbuf_leaf_131_clk_core_regs/A         0.90    1.56   -0.66 (VIOLATED)

The sign-off command's netlist reader rejected the written netlist, because
the extra tie cells of the global placement stage had nets of their own
name. A scratch run of structure and crossings on a renamed copy passed.
The stage now names those nets apart, and the final stage stops on such a
clash. It was seen to stop on the development build::

    ERROR structure  error run: yosys exited with 1: ... ERROR: Failed to detect width for identifier \_91007__15!
    FLOW FAIL: net _91007__71 has the name of an instance

Gate simulation could not bind the bench to either netlist, since synthesis
split every port into bits (``splitnets -ports``). Synthesis now keeps bus
ports::

    error synth/build: the synth netlist lacks the RTL's ports in_i0, in_q0, in_i1, in_q1, rpt_data and 2 more

Detailed routing of the development build ended with no violation after
four iterations (33,045, 4,481, 3,684, then 0) in 52 minutes, but the
antenna check found 13 nets over the limit, none of them at an SRAM. A new
stage repairs antennas on the routed wires and routes again.

Recorded build
--------------

The clean clone ran ``make gds`` at 8 threads. Its placement figures equal
run 05's to the picosecond, since only port and net names changed. Stage
times and figures, slack from the flow's own estimate (placement parasitics
up to the tree stage, global-route parasitics after it):

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
place               21.0 min     WNS -0.055 ns, TNS -0.329 ns (ideal clocks)
stitch              2.6 min      8 chains, WNS -0.404 ns with the chain loads
tree and cts        8.3 min      SRAM lead 0.684 ns; WNS -0.067 ns, hold -0.009 ns
groute              8.8 min      no overflow; WNS -0.212 ns, TNS -0.582 ns, hold +0.021 ns
droute              65.1 min     33,055, 4,486, 3,674, 53, then 0 violations; 4.59 m of wire
antenna             19.2 min     13 nets over the limit, 0 after one round
final and stream    2.0 min      GDS with 816,607 instances of 76 masters
==================  ===========  ==================================================

Global route used 53% of Metal2, 45% of Metal3, 18% of Metal4 and 14% of
Metal5, with no overflow. The congestion map (``doc/congestion_groute.png``)
counts the layer adjustments and the grid as used, so the macros show full
and the cell area sits at 45% to 100%.

Sign-off
--------

``signoff run signoff/mesa_bpd.toml --record -j 12`` in the clean clone took
33 minutes, most of it in DRC and LVS. Its verdict::

    SIGNOFF FAIL mesa_bpd (not signed off): 23 passed; failed: gatesim, slack, electrical, sdc; open: mutants;
    not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is N/A because the clone stands where the locked files cannot be
found; the copies in the repository are unchanged. ``gatesim`` failed only
on its stale pending row: every run passed on both netlists once synthesis
kept the bus ports, and the row is gone. DRC with the kit's main rules found
no marker (the extra rules were not run, as at a release of a block over
10,000 cells), and LVS is clean with the SRAMs as the kit's black boxes.
Structure, crossings, equivalence and the RTL match pass, and so do routing,
antennas, the grid, power (78.2 mW on the workload) and static drop (0.06%).

==============================  =========================  ========================================
Figure                          Result                     Note
==============================  =========================  ========================================
Setup, func, slow               -0.516 ns                  21 endpoints, TNS -4.18 ns
Setup, func, typical and fast   +1.413 and +2.128 ns
Hold, func, slow                -0.097 ns                  2 endpoints at bank 2's B_DIN
Hold, func, fast                -0.008 ns                  4 endpoints from in_q1
Hold, shift, slow               -1.029 ns                  station time crossing, 34 endpoints
Slew                            157 pins over 0.9 ns       worst 1.462 ns at fanout5587/A
Load                            14 pins over at slow       SRAM outputs, worst 108.3 fF
Clock skew, insertion (slow)    0.594 ns, 2.104 ns         clock pin slew 69.7 ps at typical
Utilization                     53.1%                      68,824 cells, 1,273,642 µm²
Wire                            4.56 m, 526,532 vias
==============================  =========================  ========================================

The shift-mode hold misses are the station time count into the
synchronizers: in shift both clocks run at 40 ns from one tester, and the
shift SDC lacks the functional SDC's bound and hold exception on that
crossing. The ``sdc`` failures are the scan ports' delays, for which the
locked limits give no budget. In the functional mode these ports are idle
and can take a bound instead. Slew and load misses come from routed wires
longer than the placement estimate (a reset fanout tree and the pilot SRAM
outputs), and are left for the repair on the routed database. Each failing
item has a row with its figure in ``signoff/pending``.

Own checks on the final layout
------------------------------

``make check-final scan-flush xcheck clock-final`` on the same build. The
floorplan and scan check first failed on the routed database, since it
counted filler cells into the utilization (88.9%). Without them it reads
53.1%, like the sign-off command, and every target is met: the eight chains
are traced through their hold cells from ``scan_in`` to ``scan_out``, 1,277 or
1,278 flops on ``clk_core`` and 65 on ``clk_tref``.

The scan flush on the final netlist (Icarus, 25 MHz) passes on every chain::

    scan_flush: chain 6 length 1278, marker seen after 1278 shifts, 1311 bits compared, 0 errors: pass
    scan_flush: chain 7 length 65, marker seen after 65 shifts, 1311 bits compared, 0 errors: pass
    SCAN FLUSH PASS

The four-state check passes on the RTL and on the final netlist (862 cycles,
861 output samples, both resets alone, 0 faults).

Clock report with the sign-off command's SPEF, one corner a session:

==============================  ========  ========  ========
Figure                          slow      typ       fast
==============================  ========  ========  ========
Register insertion, mean        2.236 ns  1.452 ns  1.011 ns
Register skew                   0.621 ns  0.431 ns  0.335 ns
SRAM lead, mean                 0.625 ns  0.450 ns  0.358 ns
Worst clock pin slew            110 ps    72 ps     56 ps
SRAM input hold, 40 ps          -0.146    +0.007    -0.014 ns
SRAM input hold, 60 ps          -0.166    -0.013    -0.034 ns
SRAM pins missing at 60 ps      17        2         2
==============================  ========  ========  ========

The hold buffers take 0.37% of the cell area (287 cells, limit 8%). The SRAM
lead fell from 0.83 ns on the placement estimate to 0.63 ns once extracted,
short of the plan's 0.8 ns. The script's worst SRAM hold at the slow corner
(-0.146 ns at bank 2's ``B_DIN[1]``) is 49 ps worse than the sign-off
command's figure for the same pin (-0.097 ns); the difference was not
traced in this run.

ECO figures
-----------

``make eco-figures`` times the same routed base at the ECO's 60 ps of hold
uncertainty and 0.6 ns transition limit: the sign-off command from the
scratch configuration ``signoff/eco_figures.toml`` (timing only), then a
repair in memory by ``scripts/eco_estimate.tcl`` in the functional mode,
which is not written back.

==============================  ======================================================
Figure                          Result
==============================  ======================================================
Slew over 0.6 ns                1,774 pins at slow, 51 at typical (sign-off command)
Hold, func, slow                -0.117 ns, 5 endpoints (sign-off command)
Hold, func, fast                -0.028 ns, 20 endpoints (sign-off command)
Hold, shift                     -1.049 ns, 37 endpoints, the station time crossing
Hold endpoints, own session     17 at slow, 70 at fast
Cells a repair adds             85 hold cells, which clear hold at the fast corner;
                                9 cells for transition, which leave 470 pins over 0.6 ns
==============================  ======================================================

The in-memory repair keeps the routed parasitics of every untouched net, so
it cannot shorten the long routed nets that carry most slew misses. Those
need new routing in the ECO. The own session reads setup 0.16 ns worse than
the sign-off command on the same SPEF (-0.676 against -0.516 ns); that
difference was not traced either.

Not run in this pass: the kit's extra DRC rules and density, the lock check
in the clone (run in the repository instead: pass), a flat timing across
levels (the block has one level), and a clean-checkout CI run of the new
test command.

