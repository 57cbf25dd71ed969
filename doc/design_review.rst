Mesa-BPD design review
======================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each fault below has its failing case, its
severity, the fix taken into the plan (Mesa-BPD plan) or the interface
(Mesa-BPD interface), and the test or run that covers it. Tests named
``test=NAME`` are runs of the top-level testbench on the vectors in
``tests/cases/``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In the last inverse stage the two butterflies read all four ports A, so
       adding channel 1's metric to channel 0's needs two more reads and about
       230 of 256 lags collide in every block.
     - high
     - Each channel's metrics are written through port B, which the last stage
       leaves idle: channel 0 into ``M``, channel 1 into ``C0``. The peak pass
       sums them.
     - Bank port assertion in ``bpd_xbar`` during every run, over whole blocks
       (``test=workload``).
   * - 2
     - With one bank function for all regions, the two load writes of one
       channel pair, or the product writes to ``W`` and ``C0``, fall in one
       bank.
     - medium
     - Every region has its own bank key.
     - Same assertion, during the load and the products.
   * - 3
     - Overlapping the peak pass with the next load makes a pair across a
       block boundary leave about 8,735 cycles after the first block's last
       sample, over 8,704.
     - high
     - The peak pass runs right after the second inverse, inside the block.
     - ``test=boundary`` and ``test=workload``, figure
       ``report_latency_cycles``.
   * - 4
     - Fraction 0.5, top 0.6 at lag 40 and an echo of 1.0 at lag 46: pairing
       the strongest peaks reports the echo, six lags late.
     - high
     - One peak per window and pilot. Its lag is the window's pick, its metric
       the window's peak.
     - ``test=echo``: arrival lag 40.
   * - 5
     - One pass in lag order cannot know the window's peak: over lags 40 to
       60 with 0.45 at 42 and 1.0 at 50, lag 42 is taken first.
     - high
     - Two passes over the summed metrics: windows and peaks, then picks.
     - ``test=echo``: pick at the first lag reaching half of the peak.
   * - 6
     - A window across a block boundary (rising from lag 125 to lag 2 of the
       next block) is cut into two peaks, a late arrival and two reports.
     - high
     - An open window carries its peak, counts and up to eight rising prefix
       maxima into the next block, which closes it.
     - ``test=boundary``: one report at the first block's lag 125.
   * - 7
     - Dividing by the block's power makes a pilot at lag 127 read about 3 dB
       above the same pilot at lag 0.
     - high
     - Each lag is divided by the power of the 128 samples under the pilot,
       stepped during the load.
     - Model sweep of the burst start over lags 0 to 127, ``test=lags``.
   * - 8
     - The first block after a core reset loads 256 samples after only 128
       have arrived and reads unwritten ring and pilot words.
     - medium
     - No block starts until 256 samples are in the ring after a reset.
       Detection stays off until a packet enables it.
     - ``test=core_reset`` with a burst in the first 256 samples.
   * - 9
     - A clk_tref reset clears several Gray bits at once, so the core can
       decode a wrong count.
     - medium
     - The tref reset reaches the core through its own synchronizer. The core
       keeps the last good time and marks stamps until the count is valid.
     - ``test=tref_reset`` at several phases.
   * - 10
     - A 0.5 ns early SRAM clock misses the 1.0 ns data-input hold at the slow
       corner by 0.16 ns on 480 pins.
     - medium
     - The SRAM clock branch is about 0.8 ns early at the slow corner, with a
       delay cell per failing pin as the fallback.
     - Clock report on run 07's routed layout: every SRAM input meets hold
       at 40 and 60 ps at every corner (worst +0.020 ns) with a routed lead of
       0.31 to 0.62 ns (run 07, and the plan's Clocks and test).
   * - 11
     - A clock leaf at 0.30 ns at the typical corner passes a 0.6 ns rule but
       fails the 150 ps clock-pin slew, and the ECO cannot mend a frozen tree.
     - medium
     - The tree is built to 150 ps at the typical corner at every clock pin.
     - Sign-off ``clocks`` check of run 07: worst clock-pin slew 71.4 ps at
       the typical corner.
   * - 12
     - Nets at 0.6 to 0.9 ns and hold endpoints within 20 ps pass the base
       revision but each cost an ECO cell.
     - medium
     - The first routed base is timed with the ECO's figures.
     - Timing of run 06's routed base at 60 ps and 0.6 ns: 1,774 pins over
       0.6 ns, 5 hold endpoints at slow and 20 at fast (run 06). Repairing the
       base to 0.6 ns from placement on failed in run 08, so the ECO stage
       carries that repair (run 08).
   * - 13
     - The throughput goals bound only the workload run, so a directed run
       could reach 8,750 cycles and pass.
     - medium
     - The goals bind every run that prints the figures. Only runs with
       ``rpt_ready`` held high print the latency.
     - The goals of every sign-off run.
   * - 14
     - The cell ceiling of 64,000 looks twice the estimate.
     - none
     - No change. ``LANES`` sets the size at the first synthesis and the
       outline goal holds the utilization.
     - Cell count of the first synthesis in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A separated echo opens its own window. First path at lag 40 (0.15 per
       channel), echo at 46 (0.25), lags 41 to 45 below threshold: ranking
       picks the echo pair.
     - high
     - A window bridges up to ``echo_gap`` lags below threshold (default 8,
       length at most 64 lags). Peak and pick are taken over the whole window.
     - ``test=echo``, separated echo case.
   * - 16
     - With windows defined by channel, a shadowed bottom antenna still gives
       a bottom peak at the top's lag, and a false pair with delay 0.
     - high
     - Windows are kept per pilot: a lag is in a pilot's window only when that
       pilot's metric reaches the threshold in either channel.
     - ``test=pairing``, shadowed antenna: no report.
   * - 17
     - The station time of a report is tied to no sample, so identical bursts
       get times 32 us apart depending on block alignment.
     - medium
     - The time is captured with the first sample of each ring quarter, and
       the reported lag counts from that sample.
     - Time check of every report in every run.
   * - 18
     - A weak pair inside a block (top 100, bottom 90) uses up a top peak whose
       true partner is at lag 10 of the next block.
     - high
     - Peaks within the pairing window of the block's end are held, and a
       strongest pair with such a peak is deferred to the next block.
     - ``test=boundary``: report 100/138, delay 38.
   * - 19
     - A pilot write and a product read meet on a single-port pilot SRAM with
       no rule, and a lost bin stays wrong.
     - medium
     - The write wins and the product step waits one cycle. A block in
       progress may use old and new bins.
     - ``test=pilot_write`` with rewrites during the product phases.
   * - 20
     - A clk_tref reset just before a clk_core edge lets some count
       synchronizers capture cleared bits while the separate reset indication
       still reads inactive, and the core stores a corrupted time as valid.
     - medium
     - The core-side indication is a reset synchronizer cleared directly by
       ``rst_tref_n``. A count is used only when the indication stayed
       inactive over its whole synchronizer pipeline.
     - ``test=tref_reset`` at several phases (RTL simulation moves both
       synchronizers together, so the race itself is argued, not simulated).

Faults found while specifying
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - With one fixed key per region, the load (``C0`` with ``C1``) and the
       last inverse stages (``W`` with ``C0``, then ``W`` with ``C1``) need
       three pairwise disjoint bank pairs at the same index, which four banks
       cannot give.
     - high
     - The key of ``W`` follows the channel being processed (2 for channel 0,
       0 for channel 1).
     - Bank port assertion over whole blocks.
   * - 22
     - In the last inverse stage the reciprocal read and the metric write
       share port B and can meet in one bank.
     - medium
     - The detection pipeline from reciprocal read to metric write has an odd
       length, so the two lags differ in bit 0 and the banks differ.
     - Bank port assertion, and an assertion on the pipeline length.
   * - 23
     - A radix-2 butterfly grows a value by up to 1 + sqrt(2), so a plain
       one-bit block floating point shift overflows 14 bits.
     - medium
     - The shift (0, 1 or 2) brings every input of a step within -2048 to
       2047.
     - Overflow assertions in the model, ``test=fullscale``.
   * - 24
     - A register write in mid-block would change the thresholds between the
       two peak passes.
     - low
     - The detection registers are sampled when a peak pass starts.
     - ``test=config``.

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The plan still sized the block at the early estimate of 32,000 cells,
       while the first synthesis gave 52,633 at ``LANES`` = 2. Only the run
       record said so.
     - low
     - The plan's size section gives the corrected size with its run and the
       cells of each unit.
     - Run 01, and ``make unit-cells`` in run 14.
   * - 26
     - The README gave one all-module mutant score for two runs, though the
       draw and its outcome vary from run to run.
     - low
     - Each mutant figure is given with its run and the bar.
     - Runs 13 and 14, ``mutants``.
   * - 27
     - ``make signoff`` printed ``SIGNOFF FAIL mesa_bpd_eco_figures`` for the
       measurement of the base at the ECO's bars, inside a passing release log.
     - low
     - The measurement's verdict goes to its own log, and ``make`` says that it
       is a measurement expected to fail on the base and where its figures go.
       A measurement that does not complete still stops ``make``.
     - ``make eco-figures`` in run 14, and once on a missing configuration.
   * - 28
     - The ECO stage and the base's antenna stage carried the same antenna
       report procedures twice, so a fix to one could miss the other.
     - low
     - One file of procedures, read by both stages and hashed as an input of
       each.
     - Antenna stage of run 14, and its ECO stage.
   * - 29
     - The routed repair's count of rerouted nets left out the nets whose
       wires the resizer had already dropped.
     - low
     - The repair counts both and prints each.
     - Routed repair of run 14.
   * - 30
     - The east edge and the north-east and south-east corners of the core
       hold no cells, while the lane channel carries the densest horizontal
       routing.
     - low
     - None. The empty area costs no wire: filling it lengthened the wire by
       about 5%, and a denser placement saved about 6% but almost none of it in
       the lane channel, whose wire the bank rows set, at over 90% local
       density. The placement stays as it is.
     - Run 14, ``scripts/cell_spread.tcl`` and ``scripts/wire_by_region.tcl``
       on release 1.0's rebuild, and two global placement trials.
   * - 31
     - The flow's stages pick the port delays' reference pin when they read
       the SDC, before their extracted parasitics. On the tree of release 1.1
       the pin picked lies about 0.1 ns after the extracted mean at the fast
       corner, so the ECO stage saw an input port's hold at 60 ps as
       +0.077 ns where sign-off reads below zero, and the routed repair left
       the base at +0.016 ns.
     - medium
     - The ECO stage reads its constraints after the base's extraction and
       prints the pin. The routed repair still reads them first: open. In
       release 1.1 (run 16) the base meets hold at sign-off by +0.002 ns on
       that input path, and its hand-off report on the kit's Liberty reads
       -0.022 ns; the ECO revision meets hold at 60 ps on both.
     - ``scripts/port_reference.tcl`` on release 1.0's and run 14's routed
       repair; the ECO stage on run 14's base in run 15 (hold at 60 ps
       +0.062 ns at the fast corner).
   * - 32
     - The SRAM clock branch hangs seven SRAMs on each of two buffers, and its
       root buffer is moved away from the delay cells at the port. Routed, a
       leaf net reaches 0.65 ns of slew at the slow corner, over the ECO's
       0.6 ns on a tree that the ECO may not change. The placement estimate
       gave 0.15 ns.
     - high
     - The branch is built with a fanout of 3, and its root is put back
       beside the port.
     - The ECO's timing check in run 15 (the miss); the branch trials and the
       routed base of run 15 (the fix: 0.302 ns on the flow's slow extraction,
       against 0.670 ns); the release of run 16, where the ECO revision signs
       off with no pin over 0.6 ns (worst 0.538 ns, a data pin) and no clock
       pin is among the base's pins over 0.6 ns.

Spare cell review
-----------------

The plan's section on spare cells was reviewed from the requirements and that
section alone, with the cluster report, the flip-flop places and the
congestion map of run 17a, by working fixes through it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - A spare gate drives about 200 µm of new wire (0.04 pF) to a load at
       the edge of its reach. At the slow corner the ``o21ai_1`` then
       reaches 0.64 ns of transition, over the ECO revision's 0.6 ns; the
       ``nand2_1``, ``nor2_1`` and ``xnor2_1`` stay at 0.41 to 0.56 ns.
     - medium
     - The plan states the reach as a placement rule and the drive limits,
       and sends a long net through the cluster's ``buf_2``. The mix keeps
       its single-drive gates: open as a weakness of the mix.
     - The reviewer's estimate from the kit's slow Liberty; the sign-off of
       any metal-only change.
   * - 34
     - A used spare flip-flop keeps its reset tied high, so it is unknown
       after reset, and no spare sits on ``clk_tref`` or behind a clock gate.
     - high
     - The plan requires a used flop's ``RESET_B`` to move to the
       ``clk_core`` reset net, names the mux as the load enable in a gated
       branch, and puts ``clk_tref`` fixes out of the spares' scope.
     - The four-state check of the change; ``make check-final`` holds every
       unused spare's reset on its cluster's high tie (run 17a).
   * - 35
     - The section let a metal-only change alter Metal5 and Via4, where the
       grid has its straps over the SRAMs, and named neither the Metal1 rails
       nor the TopMetal1 stacks.
     - high
     - The plan lists the frozen shapes and requires routing, extraction,
       DRC, LVS and antenna checks of the change as for the base.
     - The plan; a change's sign-off with ``[frozen]`` ``base_layers``.
   * - 36
     - A used spare flip-flop is outside the scan chains, and the section
       gave no figure for the coverage that costs.
     - low
     - The plan counts each used spare flip-flop as one unscanned flop unless
       the change stitches it into a chain.
     - The plan (decision); the chain check of ``make check-final`` holds
       the chains without spares.
   * - 37
     - A fix that needs a 4-bit register finds the nearest four spare
       flip-flops up to 460 µm apart for the pairing unit and 700 µm for the
       input unit, since each cluster holds one.
     - low
     - The plan states the fix size that a cluster covers and the spread of
       four flops by unit. The mix is not changed.
     - The reviewer's figures on run 17a's clusters.
   * - 38
     - Spare flip-flops have no counterpart in the RTL or the synthesized
       netlist, and their tied inputs might read as unconstrained endpoints.
     - medium
     - None needed: the sign-off command's ``equiv``, ``rtl`` and
       ``structure`` pass with 82 spare clusters added to release 1.1's
       final netlist, and the spare stage's constraint check passes.
     - ``signoff run`` with ``--only equiv,rtl,structure`` on run 16's final
       database with the spares added (6, 6 and 6 items passed); the
       ``9_spares`` stage of run 17a.
   * - 39
     - Nothing showed that the spares survive the stages after them.
     - medium
     - ``make check-final`` counts the spares by master and holds their
       place, ``dont_touch``, tied inputs, open outputs and reach;
       ``make check-spare-faults`` plants six faults and requires the check
       to find all six. The ECO's frozen check compares every spare with
       the base.
     - Run 17a's final database (every spare target met); the planted
       faults (six failures found).

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The base's hand-off timing report on the kit's Liberty fails hold by
       -0.022 ns from ``in_i1[3]`` to ``u_input.word[15]_reg`` (functional,
       fast), where sign-off reads +0.002 ns. The routed repair read the
       SDC before its extraction, so the port delays' reference pin came
       from placement estimates and the repair saw the path with margin.
       The two readings differ because the kit's Liberty gives input pins a
       capacitance range that the sign-off command's copy lacks: with the
       same netlist, parasitics and reference pin the copy reads +0.0024 ns
       and the kit's file -0.0220 ns.
     - high
     - The routed repair reads its constraints after the extraction and
       prints the pin (closing row 31). doc/integration.rst states which
       Liberty and parasitics each tool reads.
     - Run 17a's routed repair: hold -0.035 ns on the routed block with the
       pin picked on the extraction, +0.050 ns after repair; the re-timing
       of run 16's path on both Liberty sets; release 1.2 (run 17c): the
       base's hand-off reports have no failing endpoint (hold +0.049 ns,
       functional, fast) and sign-off reads +0.064 ns.
   * - 41
     - Register skew at the slow corner is 0.835 ns on the sign-off
       command's ``clocks`` check and 0.876 ns on the project's clock
       report. One register tree net, ``clknet_7_56_0_clk_core_regs``, was
       routed 0.7 mm around the bank 2 and ring 0 macro column, because the
       tree builder put its driver south of the column and its leaves north
       of it, and the column blocks Metal1 to Metal4, the clock's only
       vertical layer. Most of the rest was spread between leaf buffers of
       one branch above the leaf stage.
     - medium
     - A balancing pass for the tree stage (``flow/tree_balance.tcl``): a
       leaf buffer for clock pins on upper nets, the slow-edge buffers put
       in on the tree's estimate, and a top-down pass that delays early
       branches or steps buffers down. Routed, its gain was 0.034 ns, the
       free leaves spread further and the SRAM lead left the clock tree
       stage's window, so release 1.2 builds without it (its switch in
       ``flow/tree.tcl`` is off). The detour's cause is fixed in release
       1.2.1 (row 44).
     - The tree trials on run 16's stitched placement (global-route skew
       0.354 ns against 0.706 ns); run 17b on run 17a's spares, routed:
       0.737 ns against run 17a's 0.771 ns on the flow's extraction.
       Release 1.2 (run 17c): 0.740 ns on ``clocks`` and 0.776 ns on the
       clock report; 16 of the 20 clock nets routed over 1.4 times their
       pins' box have pins on both sides of an SRAM column. The 0.5 ns aim
       is not met in release 1.2; release 1.2.1 (run 17e) meets it
       (row 44).
   * - 42
     - Global route does not repeat between two builds of one commit at 8
       threads. The stage sorted the slow clock pins of a net by their
       database handles, which carry heap addresses that change from run to
       run, so the new clock nets took their pins in a different order.
     - medium
     - The pins are sorted by name, here and in the tree stage's balancing
       pass.
     - Every stage of release 1.1 re-run at 8 threads from run 16's inputs:
       synthesis to clock tree byte-equal, global route different from run
       to run; with the fix two runs of the stage byte-equal. Release 1.2
       (run 17c): every checkpoint up to global route equals run 17a's.
       Release 1.2.1 (run 17e): the global-route and detailed-route stages
       run again at 8 threads from its ``11_cts.odb`` give its checkpoints
       byte for byte.
   * - 43
     - The hand-off views wrote one SDC for each mode from a session with
       all three corners loaded. The port delays count from the register
       clock pin nearest the mean clock arrival, so that SDC named a pin
       picked on mixed corners (on release 1.1's base a third pin, neither
       the views' reports' nor sign-off's), and a chip timing with it would
       see port slacks that no report showed.
     - medium
     - The views write each mode's SDC once for each corner, each in a
       session with only that corner loaded, and the hand-off reports time
       those written files.
     - ``make views-base`` on run 17a's base: three reference pins, one a
       corner, and the same worst slack in all twelve reports as with the
       project's SDC; the timing models byte-equal. Release 1.2 (run 17c):
       three reference pins and no failing endpoint in the base's reports.
   * - 44
     - Tree nets across an SRAM column come from the tree builder: its
       H-tree puts a branch point where the geometry falls, and where that
       is on a column the buffer is legalized on the side away from its
       loads (18 nets on release 1.2's placement, into the input strip and
       the pilot channel). Routed round the column or through the corridor,
       they run up to five times their pins' box, and their delay changes
       with each reroute, so balancing on placement estimates does not hold.
       The installed builder also ignores ``-balance_levels`` (CTS-0132).
     - medium
     - The tree stage's column pass (``flow/tree_columns.tcl``) hands loads
       across a column to a nearer driver of their level on their side and
       gives each net still across a buffer at the far mouth of the nearest
       way past; the global-route stage balances the trees on the routes
       (``flow/groute_balance.tcl``), with leaf buffers for clock pins on
       upper nets and the SRAM branch delayed by the registers' move. The
       pass and the stage stop on a tree net over the fanout limit, a column
       with no way past and an SRAM lead more than 0.1 ns off.
     - Run 17d: 0 tree nets across a column after the pass, global-route
       skew 0.276 ns against 0.668 ns. Release 1.2.1 (run 17e): 0.455 ns on
       ``clocks`` and 0.470 ns on the clock report at the slow corner,
       clock-pin slew 77.3 ps (typical), 63.75 mW.
       ``make check-clock-guards``: each guard stops on its planted fault.

Review of release 1.2.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - Stepping B's ECO stage added 308 hold cells in release 1.2.1 against
       163 in release 1.2, and the rise was not traced. None of them mends a
       miss at 60 ps on the base. 246 buy the stage's own margin of 0.05 ns
       on scan and data links between distant branches of the register
       tree, 23 follow the transition repair, which speeds a link by
       splitting its launching net (two real misses, -0.028 and
       -0.012 ns), and 39 come from the closing pass. The tree's longer
       insertion accounts for about 80 of the 145 extra cells.
     - low
     - None in stepping B, which is released. The stage's timing reads
       register-to-register hold about 28 ps worse than sign-off, so its
       margin buys slack that sign-off does not need. Listed as a weakness.
     - Run 18a: replay of the stage's round 1 from ``14_final.odb`` (same
       282 endpoints, same 269 cells), and what-ifs on the clock derates and
       the balancing cells.
   * - 46
     - ``make check-clock-guards`` ran outside ``make signoff``, so a release
       could ship with a guard that no longer stops.
     - low
     - ``make signoff`` runs it with the base's checks, on the tree stage's
       database.
     - Release 1.3's ``make signoff`` (runs 18).

Stepping C plan review
----------------------

The plan for stepping C, a metal-only functional change on the spare cells
(Mesa-BPD plan, section Stepping C), was reviewed in two parts. The first
review took the requirements, the plan, the locked limits, the README, the
interface and the sign-off command's help, and found the limits right. Its
findings are rows 47 to 51. The second took only the requirements and the
section itself and worked concrete cases through it: the set path across
the core, a hold path beside a clock-skew step, the flag's reset, a clear in
the edge of a set and the four-state check. It found sound the gate table
against the three next-state equations, the truth table of the flag's next
state (a set wins over a clear), the edges at the first read, and the slews
and setup of the set term's repeaters. Its findings are rows 52 to 65, in
the next table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - Putting the new function into the shared RTL and bench under a define
       reruns stepping A's synthesis, so A's and B's databases would rest on
       edited sources.
     - high
     - The RTL, bench, model and scripts stay as released. Stepping C's
       changes are ``eco/stepping_c.patch``, which ``make stepc-src`` applies
       to a copy in ``build/c/src``, named by ``design_c.json``. The bench and
       vectors stay locked.
     - SHA-256 of A's and B's final databases and a layer comparison of their
       GDS against release 1.2.1, and their function checks, in release 1.3's
       ``make signoff``.
   * - 48
     - A patch cannot come from a netlist comparison: only register names
       match between a fresh synthesis and stepping B's netlist.
     - high
     - The plan gives each new or changed register's next state over
       registers and tapped nets of stepping B, each tap identified by
       simulating its cone, mapped onto the spare kinds.
     - ``equiv`` of ``mesa_bpd_c`` against the resynthesised RTL. On the
       connected database of run 18b's first spare choice it passed, pairing
       ``spare_69_flop`` with ``u_input.pilot_mixed_flag_reg``, and with the
       flag's reset left on its tie it failed (no partner for that register).
   * - 49
     - The ECO stage's incremental router would reroute neighbours and clock
       trunks (3,957 nets in stepping B's round), and detailed routing moves
       the pilot channel's clock nets.
     - high
     - The stage routes only the patch's nets in a scratch session from DEF,
       with every other net held as special wires, splices the result in and
       stops if any other net's wiring changed.
     - The stage's net-by-net comparison with stepping B, and ``frozen`` in
       stepping C's sign-off (nets rerouted).
   * - 50
     - The coverage and mutant bars cannot fail on a window off by one edge:
       the drawn mutants seldom land in a dozen new expressions.
     - medium
     - Four ``[[fault]]`` entries: the window late at the first read, early
       at the last read, a clear that wins over a set, and the flag's reset
       left on its tie (four-state check).
     - ``faults`` of ``mesa_bpd_c``, and no new line in ``uncovered.txt``.
   * - 51
     - Antennas cannot be mended with diodes, nor above Metal5: a spare
       ``buf_2`` fed by about 200 µm of Metal5 exceeds the ratio of 200.
     - medium
     - Each new input has a metal budget in the plan, long runs go on
       Metal2 to Metal4, and the stage stops on any antenna violation.
     - ``antenna`` of ``mesa_bpd_c`` and the stage's own check.

Stepping C plan review, second part
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - The plan did not show when the window closes: ``close`` needs
       ``channel`` high, ``pilot_read_q`` low and the phase past the product
       phase exactly in the edge after channel 1's last read, and a different
       order would set the flag late or close the window early.
     - medium
     - The plan gives the sequencer's order at the last read and at the
       switch between channels.
     - Testbench cases at the last read (write meeting it: set; edge after
       it: unchanged) and the planted fault ``c_window_early``.
   * - 53
     - The read term used ``register_read`` without saying that it is the
       response register's load enable, so a read held under backpressure
       could have looked at risk.
     - low
     - The plan states that ``register_read`` is that load enable and that
       the register loads whatever the report stream does.
     - ``equiv`` of ``mesa_bpd_c``; the status reads of ``test=overrun``,
       which holds ``rpt_ready`` low.
   * - 54
     - Three long nets of the first spare choice would exceed an input's
       antenna budget if all their metal hung on the gate before the driver
       joined, and the stated remedy named clusters that were already used.
     - high
     - The plan gives each input's budget and the ratio of each long run,
       names further clusters for a split, and the stage rejects any antenna
       violation.
     - The stage's ``check_antennas`` (0 nets over the rule in run 18b's
       final routing) and ``antenna`` of ``mesa_bpd_c``.
   * - 55
     - The antenna budgets covered only the new inputs, not the existing
       inputs of the tapped nets, which are routed again whole.
     - medium
     - The plan says that every input of a tapped net is checked.
     - The stage's antenna check over every patch net, and ``antenna`` of
       ``mesa_bpd_c``.
   * - 56
     - ``resp_data[4]``'s setup fell from +1.48 ns to +0.23 ns on the
       estimate, of which the plan explained only 0.3 ns.
     - medium
     - The plan compares like with like: stepping B reads +0.91 ns under the
       same estimate, so the patch costs about 0.68 ns (two gates and two
       hops to cluster 79).
     - Setup of ``resp_data[4]`` in the sign-off run of stepping C (run 18c).
   * - 57
     - The hold evidence was placement-estimated, fast corner and functional
       mode only, beside possible skew steps between clock leaves.
     - medium
     - The plan names the leaves of both flops and leaves hold to the routed
       figures at both corners and in both modes.
     - ``slack`` of ``mesa_bpd_c`` at 60 ps, both modes and corners (run
       18c).
   * - 58
     - Recovery and removal of the new flops' resets were not given.
     - low
     - The plan states that both reset taps hang below ``core_rst_n`` like
       their neighbours, so the flops' recovery and removal are timed with
       the rest.
     - ``slack`` of ``mesa_bpd_c``.
   * - 59
     - The reset's root was not named, so a tap above the scan-mode reset
       bypass could not be ruled out.
     - low
     - The plan names the root, ``core_rst_n`` behind the bypass mux, and
       both taps as its branches.
     - ``crossings`` of ``mesa_bpd_c`` with its reset entries, and the four-
       state check.
   * - 60
     - The four-state check might miss the flag's reset left on its tie,
       since the flag reaches only a data bit, and a check on RTL alone would
       not see the patch.
     - medium
     - ``make xcheck-c`` runs the four-state check on stepping C's RTL copy
       and on its final netlist; its reads of every register include
       ``status``, so an unknown flag shows on ``rpt_data``.
     - Planted fault ``c_flag_reset_tied``: 167 cycles of unknown
       ``rpt_data`` and XCHECK FAIL on the connected netlist (run 18b).
   * - 61
     - The equivalence check's pairing of the spare flops with the RTL's
       registers, and whether a tied reset would pass, were not stated.
     - low
     - The run record gives the pairing and the failure.
     - ``equiv``: the tied reset leaves ``u_input.pilot_mixed_flag_reg``
       without a partner and fails (run 18b).
   * - 62
     - The plan's test coverage text said the flag stays at its reset value
       in a scan test. It does not: both spare flops keep clock and reset in
       the test modes and load unknown values, so stepping B's patterns can
       fail a good stepping C part when ``resp_data[4]`` captures the flag.
     - high
     - The plan and the integration notes state that stepping C's patterns
       must be generated with the two spare flops as non-scan cells of
       unknown state, and that stepping B's patterns must not be reused.
     - No ATPG tool is run in this project; the statement stands in the
       integration notes for the chip's test engineers.
   * - 63
     - Freezing layers does not protect the Metal5 straps, which share a
       layer with signal routes, and metal fill was not addressed.
     - low
     - The stage compares every net's wiring, special nets included, with
       stepping B, and the block draws no metal fill.
     - The stage's comparison (70,483 nets, 0 different) and ``frozen`` of
       ``mesa_bpd_c``.
   * - 64
     - The other endpoints of the tapped nets were not timed, though each net
       carries one more load and is routed again.
     - low
     - The plan leaves them to the sign-off timing of every endpoint.
     - ``slack`` and ``electrical`` of ``mesa_bpd_c``.
   * - 65
     - Text errors: ``aoi21_1`` for ``a21oi_1``, three long nets for four.
     - low
     - Corrected.
     - None.

Design faults after layout
--------------------------

Five faults were found in the RTL after the block had been laid out. The
first three lay in the plan's rules as well. Each was mended in the RTL, the
reference model and the documents, and the block was laid out again. The
bench parts named below follow a core reset at the end of the named run and
fail on the RTL before the mends (run 19a).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - A top pilot's window still open at lag 127 of block 3 (pick at lag
       120) and its bottom partner at lag 79: the bottom peak was not held,
       since only peaks at lag ``128 - window`` or later were, so the pair was
       never reported. The same with the pilots swapped.
     - high
     - A peak is also late when the other pilot's window is open at the block
       end and the peak lies within ``window`` lags of that window's first
       lag (plan, Held peaks).
     - ``test=boundary``, both open-window parts; planted fault
       ``late_block_end_only``.
   * - 67
     - Block 6 skipped between a lone top pilot at lag 110 of block 5 and a
       lone bottom pilot at lag 10 of block 7: held peaks and an open window
       crossed the skipped block, and a false pair (delay +28, and +8 through
       an open window) was reported.
     - high
     - A block that runs while a waiting block is dropped carries no window,
       holds no peak and reports its strongest pair at once (plan, Block
       start, Held peaks and Decision; interface, Report stream).
     - ``test=overrun``, both skip parts; planted fault ``gap_ignored``.
   * - 68
     - A full pilot load during traffic: every write held the product read,
       also a write to another SRAM, so the block grew to 4,338 and 4,353
       cycles and a report left 8,766 cycles after its block.
     - high
     - Each pilot SRAM has its own controls, a write whose SRAM is read waits
       one edge in a deferred register, and a read waits only for a deferred
       write on its own SRAM (plan, Block schedule; interface, Pilot writes
       during a block).
     - ``test=pilot_write``, both load parts, with the bench's limits of one
       block period for ``block_cycles`` and two for report latency; planted
       fault ``write_holds_read``.
   * - 69
     - A core reset during a pilot write: the write registers, cleared
       asynchronously, changed the pilot SRAM inputs inside their setup
       window and could write a partly cleared word to a partly cleared
       address, which nothing rewrites.
     - high
     - Every register that reaches a pilot SRAM pin has no asynchronous
       reset, strobes clear at a clock edge and words load at every edge
       (plan, Clocks and test).
     - ``make check-reset-cones``, part 1, on the synthesized netlist: 82
       offending flops before the mend, none after (run 19a).
   * - 70
     - A station time reset just before a core edge at which the count
       changes: the load enable of ``station_time`` came from the reset
       synchronizer's output, which the reset clears at once, so bits could
       load apart and hold a time that was never counted.
     - medium
     - The enable comes from a ``clk_core`` register of the synchronizer's
       output (plan, Clocks and test; interface, Resets).
     - ``make check-reset-cones``, part 2: every ``station_time`` flop
       offending before the mend, none after (run 19a).
   * - 71
     - ``window`` = 127, a top pilot at lag 120 of block 3 with its window
       open at the block end, and its bottom partner at lag 119 of block 4
       with its window open at that block's end: the top pick was held into
       block 4 only, the bottom pick was offered in block 5, and the pair
       (delay +127) was never reported. Every window from 66 to 127 could
       lose a pair this way.
     - high
     - The ``window`` register holds at most 64, and a write of a larger
       value sets 64 (plan, Window limit; interface, Registers).
     - ``test=boundary``, the three window-limit parts after its core
       resets.
   * - 72
     - 0x4 packets for bin 0 on every free edge of block 4's reads: each
       packet found the deferred write of the one before on its SRAM and
       was deferred in turn, every read of SRAM 0 waited, the block took
       5,492 cycles and its report left 9,919 cycles after block 3's last
       sample.
     - high
     - Two 0x4 packets for bins of one pilot SRAM must not be taken on
       consecutive edges (interface, Configuration packets), so a read never
       waits with two lanes and at most once a read with one lane.
     - ``test=pilot_write``, the three stream parts after its core resets,
       at the densest streams that the rule allows; ``make
       prove-pilot-slots``.
