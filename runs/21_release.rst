Run 21: release 2.1, the window limit laid out
==============================================

Release 2.1 lays out the RTL of run 21a from synthesis: the ``window``
register holds at most 64 (review row 71). The rule for 0x4 packets (review
row 72) changes no RTL. The flow, floorplan and constraints are release
2.0's, closing stage included.

Run 21b is a clean clone of ``5e75255`` with ``build`` linked to an empty
folder. Synthesis to placement ran at 8 threads, the later stages at 12::

    make gds THREADS=8          (stopped after the placement stage)
    make gds THREADS=12
    make eco-gds THREADS=12

The stamps do not hold the thread count, so the second command took up at
the stitch stage. Placement at 8 threads takes most of a stage's single
thread, and 12 threads cut the routing stages. To repeat the run exactly,
run the same commands at the same thread counts. The clone was brought to
``4aeb3ec`` (bench parts, proof and documents of run 21a) during the
antenna stage. The commits between change no input of a layout stage, so
no stage was redone. The ECO stage ran at ``2aa8289`` (second and third
attempts) and at ``f166b17`` (fourth attempt, the ECO revision of the
release); those commits change only ``flow/eco.tcl`` and documents.

===================  ==========  ==========================
Stage                Time        Run 19b (release 2.0)
===================  ==========  ==========================
synthesis            1.3 min     1.5 min
floorplan to PDN     0.4 min     0.4 min
global placement     1.6 min     2.4 min
placement            35.6 min    33.4 min
stitch               3.3 min     3.7 min
congestion map       2.8 min     9.3 min
spares               2.2 min     3.3 min
tree                 1.0 min     1.4 min
clock tree repair    5.6 min     8.8 min
global route         19.9 min    23.8 min
detailed route       31.0 min    54.8 min
routed repair        33.2 min    42.2 min
antenna              10.1 min    23.5 min
closing              17.8 min    39.4 min (run 20c)
final                2.8 min     1.9 min
===================  ==========  ==========================

Synthesis to GDS took 2 h 50 min (13:03 to 15:53). Synthesis gave 56,394
cells against run 19b's 56,214. Global routing ended with no overflow
(Metal2 54.1%, Metal3 48.4%). Its last line, after the antenna pass's
incremental route, read -0.441 ns of setup against the stage's margin; a
fresh global route of the saved database read -0.052 ns, on two clock gate
enables, as run 19b's -0.050 ns. Detailed routing began with 35,162
violations and ended with none after seven passes. The routed repair began
at -0.992 ns of setup (TNS -2.124 ns) on its own extraction with 106 slew,
capacitance and fanout misses, and ended after two rounds at -0.021 ns
(one endpoint) with six misses. The closing stage found them on six nets
routed round macros, as in run 19b::

    close: routed:   u_pilot.read_data\[3\]\[3\], 1617 um routed, pins 187 um apart
    close: routed:   pilot_wr_word\[34\], 1305 um routed, pins 439 um apart
    close: routed:   pilot_wr_word\[30\], 1361 um routed, pins 402 um apart
    close: routed:   u_pilot.g_pilot\[2\].u_ram.rdata\[13\], 357 um routed, pins 223 um apart
    close: routed:   net2030, 559 um routed, pins 540 um apart
    close: routed:   recip_read_address\[1\], 507 um routed, pins 449 um apart

and closed them in one round with 17 buffers.

Base
----

Sign-off in ``make signoff-base SIGNOFF_RECORD=--record SIGNOFF_JOBS=4``
(43.6 min, beside the ECO stage)::

    SIGNOFF PASS mesa_bpd: 30 passed; not applicable: frozen, rebuilt, levels, record

=============================  ===================  ===================
Figure                         Release 2.0 (20c)    Release 2.1 (21b)
=============================  ===================  ===================
setup, worst                   +0.347 ns            +0.124 ns
hold, worst                    +0.072 ns            +0.041 ns
worst slew (slow)              0.838 ns             0.862 ns
worst SRAM output load         60.1 fF              59.4 fF
workload power                 63.61 mW             64.31 mW
static drop                    0.039%               0.039%
cells at synthesis (sign-off)  56,214               56,384
cell area                      1,268,870 µm²        1,269,757 µm²
coverage, lines and branches   99.9%, 99.6%         99.9%, 99.8%
mutants, all and control       86.7%, 90.0%         86.7%, 90.0%
register skew (clock report)   0.709 ns             0.569 ns
=============================  ===================  ===================

The worst setup path runs from ``u_seq.pilot_rd_bin[7]_reg`` (the SRAM
select of the pilot read address) to ``A_ADDR[5]`` of pilot SRAM 2, 0.22 ns
below release 2.0's worst. Hold is worst at the fast corner on a scan input,
``u_input.pilot_wr_word[34]_reg`` to ``u_input.fifo_word[6][39]_reg/SCD``. The bench
reads ``block_cycles`` 4,097 in every run and a longest report latency of
8,524 cycles, the figures of release 2.0, so the window limit changed no
figure of the schedule.

Own checks on the same build: ``check-final`` (86 spare clusters, 1.09% of
the instances, 14,980 µm², farthest flop 192.2 µm; chains of 1,289 to 1,290
flops and 65), ``check-spare-faults`` (6 of 6), scan flush (8 of 8 chains),
``xcheck`` (no unknown output) pass. ``clock-final`` reads an SRAM lead of
0.693 to 1.025 ns (mean 0.894 ns), read setup +0.137 ns and write setup
-0.016 ns at ``A_ADDR[5]`` of pilot SRAM 2 on the kit's Liberty, where
sign-off meets setup everywhere. The SRAM lead target asks for both setups
met, so it is not met on that measure. The hold-buffer share is 0.78%.

The views of the base (``make views-base``, 788 s at 3 threads) read
-0.016 ns of setup (functional, slow) with that one endpoint failing on the
kit's Liberty, and +0.012 ns of hold (functional, fast). ``eco-figures``
finds 708 pins over 0.6 ns at the slow corner (run 20c: 601), worst
``_70814_/A2`` at 0.862 ns. ``check-clock-guards`` stops on its three planted
faults, ``check-reset-cones`` passes (155 and 66 startpoint flops, none with
an asynchronous reset), and ``prove-pilot-slots`` passes.

ECO revision
------------

The ECO stage started beside the base's sign-off, at 12 threads. Its first
attempt stopped after 58 minutes, in the antenna pass that follows the
detour buffering of round 1 (18 buffers on 4 nets routed round a macro)::

    eco: 1_detour_antenna: 0 routing violations, 0 unrouted nets, 1 antenna nets
    FLOW FAIL: 1_detour_antenna: 1 antenna nets after the antenna pass

The pass had given a diode to each of the gates that the check reported
over the rule, among them five loads of ``net10590``. After the new route
another load of that net, ``fanout10492/A``, read 351.7 against 200 on
Metal3. The antenna pass now repeats up to three times on the pins that its
own check reports (``2aa8289``), and the stage was run again from the final
base.

In the second attempt the repeated pass closed it: the first antenna pass
left the same pin over the rule, and the second gave it a diode and left no
antenna net::

    eco: 1_detour_antenna: 0 routing violations, 0 unrouted nets, 1 antenna nets
    eco: 1 antenna diodes added, 0 SRAM inputs driven from past the keep-out
    eco: round 1 detours buffered: 5 slew, capacitance and fanout misses
    eco: round 1 detours buffered: slow setup 0.148 ns, hold 0.160 ns
    eco: round 1 detours buffered: fast setup 2.145 ns, hold 0.034 ns

The closing pass of round 1 then resized or moved 124 cells and routed 166
nets again (slow setup +0.148 ns, fast hold +0.050 ns on the stage's own
extraction before the route). Its route left two nets over the antenna
rule. The second attempt was stopped by the end of the session while its
antenna passes ran, so the stage was started a third time from the final
base at the same commit and thread count. It repeated the second attempt
line for line and then stopped on one net after three antenna passes::

    eco: 1_closing: 0 routing violations, 0 unrouted nets, 2 antenna nets
    eco: 1_antenna: 0 routing violations, 0 unrouted nets, 1 antenna nets
    eco: 1_antenna_2: 0 routing violations, 0 unrouted nets, 1 antenna nets
    eco: 1_antenna_3: 0 routing violations, 0 unrouted nets, 1 antenna nets
    FLOW FAIL: 1_antenna: 1 antenna nets after three antenna passes

Each of the three reports reads the same pin at the same ratio::

    Net: net13603
      Pin:   wire13602/A (sg13g2_buf_4)
        Layer: Metal3
          Partial area ratio:  223.91
          Cumulative area ratio:  223.91
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

``wire13602`` is a long-wire buffer that the closing pass's design repair
put on a scan net (the other load is ``u_ring.read_data[0][58]_reg/SCD``).
Each pass gave the pin a diode, but the required ratio stayed at 200, so
no diode joined the part of the net that reaches the gate below Metal3:
the router connected each diode to the other part, whose ratios already
count the driver's diffusion. A fourth diode would have gone the same way.
The ECO stage now gives a gate that keeps its violation after a diode of
its own the next size of its buffer or inverter (``f166b17``). The input
of ``sg13g2_buf_8`` has 0.7254 µm² of gate against ``sg13g2_buf_4``'s
0.3146 µm², which takes this ratio to about 97. A stage that stops on
antennas now also writes its database, so that the next such stop can be
read without a rerun. The fourth attempt started at 21:02 from the final
base.

The fourth attempt repeated the third up to its second antenna pass after
the closing pass, which resized the gate and left no antenna net::

    eco: wire13602/A kept its violation beside a diode, sg13g2_buf_4 resized to sg13g2_buf_8
    eco: 1_antenna_2: 0 routing violations, 0 unrouted nets, 0 antenna nets
    eco: round 1 closed: slow setup 0.144 ns, hold 0.159 ns
    eco: round 1 closed: fast setup 2.145 ns, hold 0.037 ns
    eco: 1072 cells added (312 hold buffers, 13 diodes), 497 resized, 200 moved
    eco: 0 routing violations, 0 antenna nets, 0 open signal nets
    stage eco: done in 5688.1 s

One round was enough: no setup, hold, slew or load miss was left for a
second. The stage took 94.8 min at 12 threads (21:02 to 22:37).

``make signoff-eco SIGNOFF_RECORD=--record SIGNOFF_JOBS=12 THREADS=2`` took
24 min, with ``make views-eco THREADS=2`` beside it::

    SIGNOFF PASS mesa_bpd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    eco frozen: compared 1118 spare cells
    eco frozen: compared die, core, 10 macros and 9186 flops, latches and clock gates
    eco frozen: PASS
    eco budget: cells_added        1072 (1.489%)                        at most 3%     PASS
    eco budget: cells_moved        200 (0.278%)                         at most 3%     PASS
    eco budget: hold_area          1.162% (916 cells, 14957.9 um2)      at most 8%     PASS

=============================  ===================  ===================
Figure                         Release 2.0 (20c)    Release 2.1 (21b)
=============================  ===================  ===================
setup, worst                   +0.352 ns            +0.204 ns
hold at 60 ps, worst           +0.073 ns            +0.067 ns
worst slew (slow)              under 0.6 ns         0.566 ns
worst SRAM output load         not noted            59.6 fF
workload power                 63.89 mW             64.57 mW
static drop                    not noted            0.038%
cells added                    1,022 (1.43%)        1,072 (1.49%)
cells moved                    248 (0.35%)          200 (0.28%)
hold cells, share of area      1.02%                1.16%
=============================  ===================  ===================

Setup is worst from ``A_DOUT[10]`` of pilot SRAM 3 to
``u_pilot.read_data[3][10]_reg``. The base's worst path, to pilot SRAM 2's
``A_ADDR[5]``, is no longer the worst; which of the stage's repairs changed
it was not traced. Hold is worst at
the fast corner on a scan hop, ``u_input.low_square[1][7]_reg`` to
``u_input.low_square[1][8]_reg/SCD``. Worst slew is ``wire9417/A`` at
0.566 ns against 0.6 ns. Every net meets the antenna rule in sign-off.

The views of the ECO revision (610 s at 2 threads) read +0.144 ns of setup
(functional, slow) and +0.037 ns of hold at 60 ps (functional, fast) on the
kit's Liberty, with no failing endpoint in any mode or corner.

``signoff run signoff/mesa_bpd_eco.toml --release -j 12`` with its own
``--out`` on the same build::

    SIGNOFF PASS mesa_bpd_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 23 min and passed ``record`` on the figures that the sign-off run
had written to ``runs/signoff.csv``.

Not checked
-----------

- A run of ``make signoff`` at one thread count; the steps ran at the
  counts given in the README's release section.
- The SRAM write setup of the clock report (-0.016 ns on the kit's Liberty)
  was not traced beyond its path.
