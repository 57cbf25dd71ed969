Mesa-BPD integration notes
==========================

Mesa-BPD (``mesa_bpd``) is a hardened block on IHP SG13G2 with ten kit SRAMs
inside it. One copy sits on the demodulator ASIC, between the front end,
which abuts its north edge, and the demodulator, which lies across a channel.
You place it as a macro from its abstract LEF, time it at the chip from its
Liberty views and stream its GDS into the chip's. It comes in two
revisions with the same outline, pins and function: the base and the ECO
revision (see Revisions). What the ports
carry, the packets, the registers and the reset behaviour are specified in
the interface document (Mesa-BPD interface). The floorplan and clocking
behind these notes are in the plan (Mesa-BPD plan, sections Floorplan and
Clocks and test).

Outline and pins
----------------

The die is 2,475.84 x 1,557.36 µm and the core 2,455.68 x 1,534.68 µm, with
its lower left corner at (10.08, 11.34) µm. The block is placed in R0 with
its origin at the die's lower left corner. Every signal pin is a 0.2 x 0.8 µm
rectangle at the die edge, on Metal4 on the north and south edges and on
Metal3 on the west edge. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 28

   * - Edge
     - Pins, west to east
     - Layer
     - Pitch
     - Centres
   * - North
     - ``in_i0[0]`` to ``in_i0[11]``, ``in_q0[0]`` to ``in_q0[11]``,
       ``in_i1[0]`` to ``in_i1[11]``, ``in_q1[0]`` to ``in_q1[11]``,
       ``in_tag``, ``in_valid``
     - Metal4
     - 9.6 µm
     - x = 384.00 to 854.40 µm
   * - North
     - ``rpt_data[0]`` to ``rpt_data[63]``, ``rpt_valid``, ``rpt_ready``
     - Metal4
     - 5.76 µm
     - x = 1,870.56 to 2,244.96 µm
   * - South
     - ``clk_tref``, ``rst_tref_n``, ``rst_core_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``
     - Metal4
     - 9.6 µm
     - x = 1,679.04 to 1,871.04 µm
   * - West
     - ``clk_core``, at the middle of the lane channel
     - Metal3
     -
     - y = 741.30 µm

The sample pins follow the order in which the front end drives them, and the
report bus follows the demodulator's bit order, bit 0 westmost.

Port timing budgets
-------------------

Every port delay counts from the edge of its clock as it arrives at the
block's registers, not at the clock pin. The SDC refers each port delay to
the register whose clock arrival is nearest the mean arrival of that clock.
The Liberty views already contain the insertion delay between the pin and
the registers, so at the chip you time the ports against the views and
give the front end and the demodulator the budgets below.

Functional mode:

=================================  ========  ========  ================================================
Ports                              Min (ns)  Max (ns)  Budget
=================================  ========  ========  ================================================
``in_*``                           0.0       2.9       input delay, since the front end abuts
``rpt_data``, ``rpt_valid``        0.0       3.7       output delay, since the demodulator sits
                                                       across a channel
``rpt_ready``                      0.0       3.7       input delay
``scan_en``, ``scan_mode``         0.0       2.9       input delay, held low by case analysis
``rst_core_n``, ``rst_tref_n``     0.0                 input delay to its own clock, then a bound
                                                       of 7.35 ns into the block, no hold check
``scan_in``, ``scan_out``                              idle, bound of 7.35 ns, no hold check
=================================  ========  ========  ================================================

Of the 7.35 ns period, less 0.22 ns of setup uncertainty, the block keeps
4.23 ns behind the sample pins and 3.43 ns from its registers' clock to the
report pins. Every input is driven by an ``sg13g2_buf_4`` in the SDC, every
output drives 10 fF and the ``rpt_*`` ports 20 fF. Timing is derated by 5%
either way (0.95 early, 1.05 late), with a maximum fanout of 8 and the
maximum transition of the revision (see Revisions).

Scan shift mode, with both clocks at 40 ns:

========================================  ==================================================
Ports                                     Budget
========================================  ==================================================
``in_*``, ``rpt_ready``, resets           held by the tester, bound of 40 ns, no hold check
``rpt_data``, ``rpt_valid``               ignored by the tester, bound of 40 ns, no hold check
``scan_in``                               bound of 20 ns, driven half a period from the
                                          capturing edge, no hold check
``scan_out``                              bound of 20 ns, strobed half a period after the
                                          launching edge, no hold check
``scan_en``, ``scan_mode``                held high by case analysis
========================================  ==================================================

Clocks
------

============  =====  ===================  ==============  ============================
Clock         Pin    Functional period    Shift period    Relation
============  =====  ===================  ==============  ============================
``clk_core``  west   7.35 ns (136 MHz)    40 ns (25 MHz)  34 times the sample rate
``clk_tref``  south  100 ns (10 MHz)      40 ns (25 MHz)  asynchronous to ``clk_core``
============  =====  ===================  ==============  ============================

Setup uncertainty is 0.22 ns on both clocks, and hold uncertainty is that
of the revision. No path is timed between the two clocks except the station
time synchronizers and the resets, which are bounded by 7.35 ns with the
hold check removed, so you need not relate the chip's two clock sources.

The block has its own clock trees, with clock gates (``sg13g2_slgcp_1``)
inside. Balance your tree to the clock tree paths of the Liberty views,
which are written without a driving cell on the clock pins and so start at
the pin. Figures from release 1.2.1's base (run 17e):

========================================  ================  ================  ================
Figure                                    slow              typ               fast
========================================  ================  ================  ================
``clk_core`` clock tree path, min / max   1.450 / 2.653 ns  0.935 / 1.684 ns  0.643 / 1.135 ns
``clk_core`` register mean arrival        2.679 ns          1.681 ns          1.122 ns
``clk_core`` register skew                0.470 ns          0.276 ns          0.174 ns
``clk_tref`` clock tree path, min / max   0.465 / 0.687 ns  0.306 / 0.450 ns  0.214 / 0.311 ns
``clk_core`` pin capacitance              0.090 pF          0.084 pF          0.078 pF
``clk_tref`` pin capacitance              0.136 pF          0.123 pF          0.110 pF
========================================  ================  ================  ================

The tree paths and capacitances are from the Liberty views (the shortest
``min_clock_tree_path`` and the longest ``max_clock_tree_path`` over the
tables' input slews), the register
mean and skew from ``make clock-final``, both on the sign-off parasitics.
Release 1.2.1 balances the register tree on global routes, which raised
the register mean arrival by 0.30 ns at the slow corner against release 1.2
and took the skew from 0.776 to 0.470 ns.

Resets
------

=============== ============ ======================================================
Reset           Domain       Clears
=============== ============ ======================================================
``rst_core_n``  clk_core     the core and its registers, but not pilot memory
                             or the clk_tref domain
``rst_tref_n``  clk_tref     the station time counter
=============== ============ ======================================================

Both resets are active low. You can assert either one alone and at any time,
without reference to its clock, and release it at any time, since each is
released through a two-flop synchronizer in its own domain. Its clock must run
for the release to reach the logic. After ``rst_core_n`` rises, the first
word taken is the one at the third rising edge of ``clk_core``, and while the
core is in reset ``rpt_valid`` is low and no word on the sample stream is
taken. While the station time is in reset the core keeps the last good time
and marks new stamps invalid.

A core reset may fall during a pilot write. The registers that drive the pilot
SRAM pins have no asynchronous reset, so the reset cannot split a write: a
0x4 packet taken at edge p is written whole if ``rst_core_n`` is still high at
edge p + 1, and not at all if it fell before. Pilot memory otherwise keeps its
contents, so you load the pilot spectra once after power-up, and again only
when they change. A load may run during traffic, as long as two 0x4 packets
for bins of one pilot SRAM never come on consecutive edges (Mesa-BPD
interface, section Configuration packets). The usual order, a 0x3 and a 0x4
packet for each bin, keeps that rule.

``scan_mode`` high bypasses both synchronizers, so the resets then act
directly on the flops. Hold ``scan_mode`` low in functional operation, and
hold both resets still while a tester shifts.

Scan
----

The block has full scan with ``sg13g2_sdfrbpq_1`` flops, 9,007 of them on
eight chains. The chains were stitched by location after global placement,
and none crosses a clock domain.

======  ================  =================  ==========  ================
Chain   Input             Output             Clock       Flops (run 07)
======  ================  =================  ==========  ================
0 to 6  ``scan_in[0:6]``  ``scan_out[0:6]``  clk_core    1,277 or 1,278
7       ``scan_in[7]``    ``scan_out[7]``    clk_tref    65
======  ================  =================  ==========  ================

Shift at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` high.
``scan_en`` high also opens every clock gate. The order of the flops on each
chain is in ``build/flow/reports/9_scan_chains.txt`` of the build. The scan
flush of run 07 passed on all eight chains of the final netlist at 25 MHz.
In functional operation hold ``scan_en`` and ``scan_mode`` low, and ignore
``scan_out``. Only the functional and the scan shift modes are constrained.

Supplies and grid
-----------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.20 V nominal (1.08 V
at the slow corner and 1.32 V at the fast one). The SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` are joined to them inside the block. The supply
pins are the vertical TopMetal1 straps of the grid:

================  ==========================================================
Item              Value
================  ==========================================================
Straps            50 ``VDD`` and 50 ``VSS``, 4 µm wide, over the core's height
Pitch             49.2 µm for each net, first ``VDD`` at x = 32.68 µm and
                  first ``VSS`` at x = 40.68 µm
Inside the block  Metal1 rails under the TopMetal1 straps, and Metal5 straps
                  (2 µm at a 12 µm pitch) over the SRAMs down to their Metal4
                  supply pins
================  ==========================================================

Connect your grid from TopMetal2 through TopVia2 along the length of every
strap.

The specification's limit for static drop is 3% per rail, and it is shared
between the chip and the block, because their drops add. The block's share is
its own drop from ideal supplies at its TopMetal1 pins, so your grid may drop
at most the rest up to those pins (2.93% with run 07's figure).

=====================  ===================  ==============================================
Run                    Block's static drop  Conditions
=====================  ===================  ==============================================
run 07                 0.07%                78.7 mW on the testbench workload, about
                                            66 mA at 1.2 V, ideal supplies at the
                                            TopMetal1 pins
final sign-off run     to be entered        same conditions, from that run's ``ir`` check
=====================  ===================  ==============================================

Layers
------

The block routes signals on Metal1 to Metal5, and its grid uses Metal1,
Metal5 and TopMetal1. TopMetal2 is left free over the whole block for the
chip. The abstract LEF obstructs Metal1 to TopMetal1 over the block, so your
router can cross it only on TopMetal2. Its obstructions end at the core's
east edge (x = 2,465.76 µm), and the 10.08 µm strip beyond holds no shape of
the block.

Views
-----

Build the views with ``make views`` once the layout and its sign-off run
exist. It builds the base and the ECO revision, and ``make views REVISION=base``
or ``REVISION=eco`` builds one (``make signoff`` builds both). The base reads ``build/flow/14_final.*`` and
``build/signoff/mesa_bpd/parasitics/``, the ECO revision
``build/flow/15_eco.*`` and ``build/signoff/mesa_bpd_eco/parasitics/``.
``FLOW_DIR``, ``SIGNOFF_ROOT`` and ``VIEWS_ROOT`` move those folders, and
``THREADS`` sets the threads of each OpenROAD session. A missing input
stops the build before the old views are removed, and a failed write or a
file without its expected content stops it at that step. The views land in
``build/views/base/`` and ``build/views/eco/``:

==================================  ============================================================
File                                Contents
==================================  ============================================================
``mesa_bpd.gds``                    the layout, streamed with the kit's cell and SRAM layouts
``mesa_bpd.odb``                    the routed OpenROAD database
``mesa_bpd.v``                      the final netlist
``mesa_bpd.lef``                    the abstract, with pins, supply straps and obstructions
``mesa_bpd_CORNER.spef``            sign-off's extracted parasitics, one file for each corner
``mesa_bpd_MODE_CORNER.sdc``        the constraints of each mode (``func``, ``shift``) for each
                                    corner, written from a session with only that corner loaded
``mesa_bpd_CORNER.lib``             timing model of the functional mode, one for each corner
``reports/``                        setup and hold for each mode and corner, timed with the
                                    written SDC of that mode and corner and the corner's SPEF
``work/``                           each SDC without the driving cells of the clock ports, from
                                    which the timing models are written
``logs/``                           the log of every session
==================================  ============================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (with the SRAMs' ``fast_1p32V_m55C`` views). Each
timing model is written in a session of its own with only its corner loaded,
because with several corners loaded every model would get the slow corner's
clock-to-output. The models are written from the functional SDC without the
driving cell on ``clk_core`` and ``clk_tref``, which would otherwise add its
delay to every arc (about 0.2 ns on the ``clk_core`` tree path at the slow
corner). ``scan_en`` and ``scan_mode`` have no arcs in the models, since the
functional mode holds them low.

The flow's stages and the hand-off views time with the kit's standard-cell
Liberty (revision 0.1.4). The sign-off command reads its own copy of the IHP
standard-cell Liberty from the installed OpenROAD flow scripts (revision
0.1.3). Both read the kit's SRAM views. For the cells of this block the two
standard-cell files have the same delay, transition and constraint tables.
They differ in input capacitance: the kit's file gives 392 input pins a
capacitance range (about -13% to +12% around the nominal value), and OpenSTA
times early paths at the low end and late paths at the high end. The copy
gives every range as the nominal value. The kit's Liberty is therefore more
pessimistic than sign-off for both setup and hold, not faster or slower
throughout. If you time the block with the kit's Liberty, expect a little
less slack than sign-off in every mode and corner.

The views' SPEF files are the sign-off command's own extraction of the final
database, copied unchanged, with capacitance scaled to 0.88 at the fast
corner, 1.0 at typical and 1.12 at slow. The flow's routed repair and the ECO
stage extract their own databases with the same rules, cut resistances and
scaling. The port delays count from the register clock pin nearest the mean
clock arrival, and that pin depends on the corner. So each mode's SDC is
read after the corner's parasitics with only that corner loaded, as the
sign-off command reads it, and written out for that corner; each SDC names
its own reference pin. Time each corner with its own SDC. The timing reports
read the written SDC, so they time the files that you receive. Release 1.1
and earlier wrote one SDC for each mode from a session with all three corners
loaded, which named a reference pin that neither the reports nor sign-off
used.

On run 10's base the reports read +0.117 ns of setup (functional, slow)
where sign-off read +0.293 ns, and +0.046 ns of hold (functional, fast) where
sign-off read +0.080 ns. Every mode and corner met. Those views took 531 s
at 8 threads. On run 12's ECO revision they read +0.121 ns of setup
(functional, slow) and +0.041 ns of hold at 60 ps (functional, fast),
against +0.354 and +0.073 ns at sign-off, and took 504 s. Run 13, the
release, rebuilt both revisions from one ``make signoff`` with the same
databases and the same report figures.

On release 1.1's base (run 16) the reports read +0.132 ns of setup
(functional, slow) where sign-off read +0.257 ns, and one failing hold
endpoint: -0.022 ns (functional, fast) from the input ``in_i1[3]`` to
``u_input.word[15]_reg``, where sign-off read +0.002 ns on the same path
with the same reference pin for the port delays. Re-timed with the same
netlist, parasitics and reference pin, the path reads -0.0220 ns on the
kit's Liberty and +0.0024 ns on the sign-off copy, so the capacitance ranges
account for the whole difference. Every other mode and corner met. A chip that times the base on the kit's Liberty sees that miss
at the block's input budget; the ECO revision of 1.1 meets hold at 60 ps on
both (+0.034 ns on the kit's Liberty, +0.057 ns at sign-off). The base's views
took 798 s and the ECO's 609 s at 8 threads.

On release 2.0's base (run 20c) the reports read +0.125 ns of setup
(functional, slow) where sign-off read +0.347 ns, and +0.045 ns of hold
(functional, fast) where sign-off read +0.072 ns, with no failing endpoint in
any mode or corner. The views took 780 s at 4 threads. On its ECO revision
they read +0.147 ns of setup (functional, slow) and +0.043 ns of hold at
60 ps (functional, fast), against +0.352 and +0.073 ns at sign-off, with no
failing endpoint, in 849 s at 4 threads. The clock figures
above are still release 1.2.1's; release 2.0's register skew at the slow
corner is 0.709 ns (``make clock-final``, run 20c), and its Liberty clock
tree paths were not read out.

On release 2.1's base (run 21b) the reports read -0.016 ns of setup
(functional, slow) with one failing endpoint, ``A_ADDR[5]`` of pilot SRAM 2
from ``u_seq.pilot_rd_bin[7]_reg``, where sign-off read +0.124 ns on the same
path, and +0.012 ns of hold (functional, fast) where sign-off read
+0.041 ns. Every other mode and corner met. A chip that times the base on the
kit's Liberty sees that miss inside the block. The views took 788 s at 3
threads. On its ECO revision the reports read +0.144 ns of setup
(functional, slow) and +0.037 ns of hold at 60 ps (functional, fast),
against +0.204 and +0.067 ns at sign-off, with no failing endpoint in any
mode or corner, in 610 s at 2 threads, so the base's miss at pilot SRAM 2
is not in the ECO revision. Release 2.1's register skew at the slow
corner is 0.569 ns (``make clock-final``, run 21b).

Spare cells
-----------

The block carries clusters of spare cells for metal-only changes after the
base layers are committed (Mesa-BPD plan, section Spare cells). Each cluster
holds a scan flip-flop with reset, an inverter, a buffer, a NAND, a NOR, an
AND-OR-invert, an OR-AND-invert, an XNOR and a 2:1 mux, with their inputs on
tie cells of their own and their outputs open. In run 17a there are 82
clusters (1,066 cells with the ties, 14,283 µm²), and every flip-flop lies
within 200 µm of route length from one. Their instances are named
``spare_N_KIND`` in the netlist, the DEF and the GDS.

You see them in three places. The netlist holds 82 flip-flops that no RTL
register matches and that drive nothing. Each is a leaf of the ``clk_core``
tree, so it adds one clock pin's load to the tree that the Liberty views
already include. No spare is on a scan chain, so the chains and their lengths
are as the Scan section gives them. A later revision that uses spares keeps
the outline, the pins, the grid and every cell's place, and changes only the
signal wiring on Metal1 to Metal5, so the abstract and the chip's floorplan
stay valid.

Revisions
---------

Both revisions ship. The base signs off under the chip's present policy, and
the ECO revision under its final policy, which raises the hold margin
after chip-level clock correlation and tightens transitions for the
station's 15-year life.

=======================  ================================  ===========================================
Item                     Base                              ECO
=======================  ================================  ===========================================
Layout                   ``14_final``                      ``15_eco``, an ECO on the base's database
Hold uncertainty         40 ps                             60 ps
Maximum transition       0.9 ns                            0.6 ns
Constraints              ``constraints/``                  ``constraints/eco/``, the base's with the
                                                           two values above changed
=======================  ================================  ===========================================

The ECO changes no function. Its netlist is checked for equivalence with
the base netlist, and ``eco/`` holds no RTL patch. The outline, the macros,
the pins, the flops, the clock trees and their gates are frozen, so both
revisions have the same abstract and you can exchange their views without
changing the chip's floorplan. The ECO may add up to 3% of the instances and move up to
3% of them.
