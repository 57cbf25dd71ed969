Run 07: corner parasitics, repair on the routed block and one clean pass
========================================================================

Run 06 left setup, hold, slew, load, the shift crossing, the scan port
delays and the all-module mutant bar open. This run closes the constraint
and test items, makes the flow's parasitics match the sign-off command's,
adds a repair stage on the routed block, and rebuilds everything with one
``make signoff`` in a clean clone.

Tests and constraints
---------------------

A core reset of only two cycles during a block load leaves the reciprocal
pipeline part full when its valid bits have lost their reset, so the next
block's reciprocals shift by three lags and the first report after the
reset mismatches (metric 6295 instead of 6228). The ``core_reset`` run now
has that reset, reads back every configuration register after a reset, and
both benches fill the output register and FIFO before a reset. The mutant
draw over all modules catches 26 of 30 (was 25), the control draw 16 of 20.
The four survivors (mutants 2, 9, 21 and 25) change no port, each for the
reason given in run 03.

The locked limits give the scan ports no budget, and the sign-off command
fails any port delay there, zero included::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)

Both SDCs now bound ``scan_in`` and ``scan_out`` instead (one core period in
the functional mode, half a shift period in the shift mode) and skip their
hold, and the shift SDC has the functional SDC's bounded crossing from
``clk_tref`` into the synchronizers. A scratch run of ``sdc``,
``constrained`` and ``exceptions`` on run 06's layout then passed. Two flow
checks had to follow. ``check_setup`` counts an input with only a bound as
missing its delay, and with ``scan_en`` free the chain heads had no arrival::

    Warning: There are 8 input ports missing set_input_delay.
    Warning: There are 8 unconstrained endpoints.
      u_pilot.read_data[0][31]_reg/SCD

The flow now gives the scan inputs a zero input delay of its own, and its
check allows only the scan data ports without a port delay (it was seen to
fail on ``in_valid`` with its delay removed). The early sign-off run moved
from the placed to the stitched database, since before stitching the bounds
match no path::

    fail paths: 8 of 24 exceptions match no path in any mode

Parasitics
----------

The sign-off command extracts once and scales capacitance by corner: its
slow SPEF carries ``*C_UNIT 1.12 PF`` and its fast one ``*C_UNIT 0.88 PF``.
The flow had estimated every corner at nominal capacitance, and with 2 Ω
cuts where the sign-off command uses 20 Ω. Both now follow the sign-off
command. On run 06's final layout the placement estimate's wire capacitance
came to 1.06 times the extracted one over a sample of 1,349 nets, so the
per-layer values themselves stand; single long nets were up to 1.75 times
their estimate after detailed routing.

The 0.16 ns by which the own session read setup worse than the sign-off
command in run 06 (-0.676 against -0.516 ns on the same SPEF) is the
Liberty: the sign-off command times with its flow's copy of the standard
cells (revision 0.1.3), the flow with the kit's (revision 0.1.4). With the
older copy loaded the own session reads -0.516 ns as well. The flow keeps
the kit's views, which are the slower.

Repair on the routed block
--------------------------

The new stage ``13_repair`` extracts the routed block with the kit's rules,
scales the SPEF by corner, repairs slew, load, setup and hold, legalizes only
new and resized cells, unroutes every net whose pins changed or moved, and
routes them again. Three faults came up on run 06's routed block:

- Extracting inside the stage rewrote the routed wires, and detailed routing
  then stopped::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1408.7, 1343.37) end=(1408.8, 1345.26), layer Metal1 on net _91006__net_715

  The extraction now runs in a session of its own.
- Estimating all nets first so that changed nets get estimates stopped the
  resizer (``[ERROR EST-0104] inconsistent parasitics state``), and taking
  changed nets from a new global route stopped it too
  (``[ERROR RSZ-0074] Failed to build tree from global routes``). Changed
  nets therefore have no wire estimate while the stage repairs.
- One round took setup from -0.673 to +0.053 ns and hold from -0.148 to
  +0.030 ns, but the changed nets came back from incremental routing longer
  than before (one from 0.137 to 0.250 pF), and the extracted result was
  setup -0.509 ns, hold -0.054 ns, 104 slew and load misses. The margins
  were widened, at the repair after routing and at global route.

Clean pass
----------

A clean clone of commit ``f60d6fc`` ran ``make signoff SIGNOFF_RECORD=--record``
at 8 threads. The invocation stopped in the antenna stage, where the repair
put a diode for pilot 0's ``A_DIN[60]`` on the macro and its legalization
failed::

    [INFO DPL-0035]  ANTENNA_130
    [ERROR DPL-0036] Detailed placement failed.

The stage now moves such a diode 45 µm beyond the macro's nearest edge
inside the core, past the pin keep-out, and legalizes again (tried on the
clone's repaired block: placed, with 168 µm of largest displacement). The
clone pulled that commit (``9a7c607``, which changes only the antenna stage)
and ran ``make signoff`` again, which kept every stage up to the repair by
its stamps and went on from the antenna stage. So the recorded build is not
the product of a single invocation, although every stage ran once from a
clean checkout. Slack below is the flow's own, on the kit's Liberty, with
capacitance scaled by corner: placement estimates up to the tree stage,
global-route estimates at global route, extracted parasitics after routing.

==================  ===========  ==================================================
Stage               Time         Result
==================  ===========  ==================================================
place               27.8 min     WNS -0.074 ns, TNS -0.687 ns (ideal clocks)
stitch              2.7 min      8 chains, 1,277 or 1,278 flops on clk_core, 65 on clk_tref
tree and cts        8.2 min      SRAM lead 0.762 ns; 78 hold cells
groute              12.3 min     no overflow (Metal2 53%, Metal3 46%); WNS -1.049 ns
                                 before repair, -0.405 ns after it and the antenna
                                 diodes; hold +0.018 ns
droute              45.3 min     33,532, 4,199, 3,607, 61, then 0 violations; 4.58 m
                                 of wire, 531,072 vias
repair              20.4 min     extracted: setup -0.828 ns (TNS -5.36 ns), hold
                                 -0.338 ns (TNS -20.6 ns), 55 slew, load and fanout
                                 misses; repaired and routed again (319 new, resized
                                 or moved cells, 507 nets, 0 violations after 5
                                 iterations); extracted again: setup +0.048 ns, hold
                                 +0.041 ns, 39 misses
==================  ===========  ==================================================

Global route still reads the pilot write path as the worst: ``u_input.word``
in the input strip under the north pins, through the packet decode, to
``u_input.pilot_wr_word`` beside the pilot SRAMs at the south edge, 1.4 mm
away (-0.456 ns at ``pilot_wr_word[62]`` on placement estimates of the
global-route database). The repair on the routed block closed it by sizing
8 cells. A register stage at the pilot end of that path would take it out of
the critical set; the RTL stays frozen, since the path now meets timing.

The antenna stage then found 30 nets over the limit, against 13 in run 06,
since the repair's rerouted nets are longer. Its repair stopped again on the
diode at pilot 0's ``A_DIN[60]``, the fallback moved that diode off the macro,
but the round fixed only one net (29 left after the first routing round).
Moving the diode off the macro takes it away from the gate it was meant to
protect, and the stopped repair left the other nets without diodes.

Sign-off
--------

``signoff run signoff/mesa_bpd.toml --record -j 8`` in the clone (which
stands beside the locked files, so ``lock`` ran and passed)::

    SIGNOFF FAIL mesa_bpd (not signed off): 23 passed; failed: routing, antenna, lvs, parasitics, slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

``slack`` failed only on its pending rows, which are gone: setup and hold
pass in both modes at every corner. Every other failure comes from the
stopped antenna repair, which left the nets of its new diodes unrouted::

    fail opens: 29 of 68426 signal nets open: net1087 (ANTENNA_188/A on Metal1 at 2191.225 1521.435 um does not reach fanout1086/A), ...

LVS reports the same 29 opens, ``parasitics`` the same nets as partly
annotated, and the slew and load misses sit on pilot 0's pins, whose nets
are among them.

==============================  =========================  ========================================
Figure                          Result                     Note
==============================  =========================  ========================================
Setup, func, slow               +0.179 ns                  u_input.word[46] to pilot_wr_word[62]
Setup, func, typical and fast   +1.587 and +2.216 ns
Hold, func, slow, typ, fast     +0.078, +0.088, +0.021 ns
Hold, shift, slow, typ, fast    +0.079, +0.088, +0.081 ns
Slew                            32 pins at slow            worst 1.444 ns at pilot 0's A_DIN[63]
Load                            8 pins at slow             worst 161.1 fF at pilot 0's A_DOUT[51]
Antennas                        28 nets                    worst ratio 295.2 (limit 200)
Clock skew, insertion (slow)    0.529 ns, 2.070 ns         clock pin slew 71.4 ps at typical
Utilization                     53.7%                      70,092 cells, 1,295,420 µm²
Power, static drop              78.7 mW, 0.07%
Wire                            4.60 m, 532,844 vias       DRC (main rules) 0 markers
==============================  =========================  ========================================

Mutants: 26 of 30 over all modules (86.7%) and 16 of 20 in control logic.
Coverage: 99.9% of lines and 99.8% of branches.

Next fix
--------

On the clone's repaired block, a scratch antenna round that removes the
diode that the repair put on an SRAM, legalizes the rest and unroutes the
nets of every new diode before routing left 5 nets over the rule (from 30)
and no routing violation. The antenna stage now does that (commit
``37b79ab``); only it and the stages after it have to run again. The diode
for pilot 0's ``A_DIN[60]`` still needs a place of its own beside the pin
keep-out, since the repair puts it on the macro in every round.

Own checks on the final layout
------------------------------

``make check-final scan-flush xcheck clock-final`` ran in the same
invocation. The floorplan and scan check met every target (eight chains,
9,007 of 9,007 scan flops on them, 1,277 to 1,278 flops on each
``clk_core`` chain). The scan flush passed on all eight chains of the final
netlist at 25 MHz (``SCAN FLUSH PASS``), and the four-state check passed on
the RTL and on the final netlist (862 cycles, 0 faults).

==============================  ========  ========  ========
Figure (clock report)           slow      typ       fast
==============================  ========  ========  ========
Register insertion, mean        2.200 ns  1.424 ns  0.988 ns
Register skew                   0.559 ns  0.423 ns  0.333 ns
SRAM lead, mean                 0.490 ns  0.360 ns  0.296 ns
Worst clock pin slew            104 ps    74 ps     59 ps
==============================  ========  ========  ========

Hold buffers take 0.66% of the cell area (521 cells). The SRAM lead is
0.49 ns extracted at the slow corner, against 0.762 ns on the tree stage's
estimate and the plan's 0.8 ns. Every SRAM input still meets hold at every
corner with 40 and with 60 ps of uncertainty (worst +0.020 ns, slow, 60 ps). The ECO figures and the pictures of this build were not
made: the invocation was stopped there to rerun the antenna stage.

A rebuild from the antenna stage with that commit was started in the clone
and stopped by hand in its second round. The first round matched the
scratch result (detailed routing 292, 74, 72, 1, 1, then 0 violations; 5
antenna nets left). In the second round, with the diode on the SRAM taken
out again and 4 nets unrouted, detailed routing did not converge: 223, 39,
20, 14 and then between 13 and 105 violations for 80 iterations, 68 when it
was stopped. No layout or sign-off of that rebuild exists. A second round
should not run once the repair stops on the same SRAM diode again.
