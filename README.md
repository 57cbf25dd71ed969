# Mesa-BPD

Mesa-BPD is the burst preamble detector of a telemetry ground receiver's
demodulator ASIC. It correlates the two receive channels of the tracking
antenna against the two 128-sample pilots that open every space-time coded
SOQPSK burst, finds the first path of each pilot with a two-step threshold,
pairs the top and bottom antenna peaks and reports the arrival lag, the
differential delay, the metric and the station time on a 64-bit valid/ready
stream. It is one hardened block on IHP SG13G2 at 136 MHz with ten kit SRAMs.

The specification is in `doc/plan.rst` (function, arithmetic, memories,
schedule, floorplan and clocking) and `doc/interface.rst` (ports, packets,
registers and reports). The review of the plan is in `doc/design_review.rst`.
Each run that decided something has a record in `runs/`.

![Routed layout](doc/layout_routed.png)

The routed base of run 21b (release 2.1): SRAM rows on the west side, the
lane channel between the bank rows, detection and pairing logic in the east.
Power straps are hidden. The global-route congestion map is
`doc/congestion_groute.png`.

## Status

**Release 2.1 is run 21b, a new layout from synthesis of commit `5e75255`,
with the tests of commit `4aeb3ec`**
(`runs/21_release.rst`). It changes two things in release 2.0 (review rows
71 and 72, `runs/21a_window_and_packets.rst`):

- The `window` register holds at most 64, and a write whose bits 6:0
  exceed 64 sets 64. A peak is held for one block only, and a window open
  at a block end began at lag 65 or later, so a larger window could lose a
  pair (Mesa-BPD plan, section Window limit). The specification pairs
  within 48 samples.
- Two 0x4 packets for bins of one pilot SRAM must not be taken on
  consecutive edges (Mesa-BPD interface, section Configuration packets).
  Within this rule no pilot read waits with two lanes, so a block keeps its
  4,097 cycles whatever the packets, and `make prove-pilot-slots` proves the
  write-slot bound on the pilot unit. The RTL is not changed for it.

The flow, floorplan and constraints are release 2.0's, with the closing
stage `13_close` that buffers along their routed wires the nets that the
routed repair left over their limits (Mesa-BPD plan, section Floorplan,
Nets routed round a macro). Release 2.0 mended five faults of release 1.3
(`runs/19a_design_faults.rst`, review rows 66 to 70). Release 2.1 has two
levels:

| Level | Configuration | Layout | What it is |
|---|---|---|---|
| Base | `signoff/mesa_bpd.toml` | `14_final` | the block at the base margins |
| ECO revision | `signoff/mesa_bpd_eco.toml` | `15_eco` | the base re-closed to 60 ps of hold and 0.6 ns of transition |

The `pilot_mixed` flag of release 1.3's stepping C is part of the RTL, so
no metal-only stepping is needed. Stepping C's patch, connection files,
layout stages, scripts, planted faults and configuration
(`eco/stepping_c*`, `flow/eco_c_*.tcl`, `scripts/eco_c_patch.py`,
`scripts/c_fault_patches.py`, `scripts/spare_access.py`,
`scripts/eco_c_timing.tcl`, `tests/faults/c_*.patch`, `design_c.json`,
`signoff/mesa_bpd_c.toml`) and the release 1.2.1 comparison
(`runs/17e_sha256.txt`) stay in the tree outside the build and CI. They run
at commit `af21055` (release 1.3), whose Makefile has their targets.
`runs/signoff.csv` keeps release 1.3's `mesa_bpd_c` rows.

Both levels are signed off in run 21b: the base with SIGNOFF PASS, 30
passed, in `make signoff-base`, and 31 passed with `--release`; the ECO
revision with SIGNOFF PASS, 30 passed, in `make signoff-eco`, and 31
passed with `--release` (release section).

| Workload power | 1.0 (runs 10 and 13) | 1.1 (run 16) | 1.2 (run 17c) | 1.2.1 and 1.3 (runs 17e, 18c) | 2.0, base (run 20c) | 2.1, base (run 21b) |
|---|---|---|---|---|---|---|
| Total | 78.1 mW | 61.8 mW (-21%) | 63.2 mW (-19%) | 63.75 mW (-18%) | 63.61 mW (-19%) | 64.31 mW (-18%), target at most 70.0 mW |

Earlier releases, all buildable from their commits (release section):
**2.0 is run 20c, commit `d31731f` brought to `0e51090`**
(`runs/20_release.rst`); **1.3 is run 18c, commit `062f9fa`** (stepping C, `runs/18c_release.rst`);
**1.2.1 is run 17e, commit `b85a7f2`** (`runs/17e_release.rst`); **1.2 is run
17c, commit `a7ed586`** (`runs/17c_release.rst`); **1.1 is run 16, commit
`6b78a19`** (`runs/16_release.rst`); **1.0 is run 13, commit `c61d6c7`**
(`runs/13_release.rst`). Releases 1.0 to 1.3 have the five design faults of
run 19a, and every earlier release has the two of run 21a.

Open items:

- The integration notes' clock table (Liberty clock tree paths, pin
  capacitance, register mean) is still release 1.2.1's (run 17e), named
  there. Release 2.1's base views were built (run 21b), and their timing
  figures and the slow-corner skew are in the notes.
- The cause of run 19b's electrical misses is not removed: placement puts
  two read registers of pilot SRAM 2 north of the macro while its pins face
  south, and has no rule that keeps an SRAM's read registers on its pin
  side. The closing stage buffers the nets that run round the macro
  instead (17 buffers on 6 nets in run 21b).
- The project's clock report reads the write setup of pilot SRAM 2's
  `A_ADDR[5]` at -0.016 ns on the kit's Liberty at the slow corner (run
  21b). Sign-off, on its own Liberty copy, reads the same path, from
  `u_seq.pilot_rd_bin[7]_reg`, as the block's worst at +0.124 ns. The SRAM
  lead target asks for write setup met, so it is not met on the project's
  own measure on the base. The ECO revision's views read no failing
  endpoint (setup +0.144 ns, run 21b); its clock report was not run.
- `signoff/pending` holds the early run's `tool:` row, which covers
  `signoff run --early` alone. It was tried again with signoff 1.6d on run
  21b's global placement (`--early build/flow/7_global.odb`, `--out` of its
  own): the same 8 of 24 exceptions match no path, so the early run still
  needs it (a pending row under which nothing fails would fail its check).

Known weaknesses:

- The design neither enforces nor flags the rule for 0x4 packets. A host
  that breaks it can make every read of one pilot SRAM wait while its
  packets last, and push a block past the block period (5,492 cycles in run
  21a), without a sign.
- That no read waits at two lanes rests on the proof of the pilot unit
  (`make prove-pilot-slots`) and on the sequencer's read order, which the
  proof does not cover. The proof does not cover lost writes or write data.
- The window limit of 64 rests on the argument of the plan (section Window
  limit) and on the bench's block-end geometries. It is not proved.
- The bench runs the design at two lanes only. The one-lane read edges and
  block length come from one run of a copy of the bench (run 19a), and the
  one-lane bound of 512 waits a block from the proof and the read order, not
  from a simulation.
- Each planted fault of the bench fails one run only; `flag_window_early`
  fails `config` alone (run 21a).
- No bench run has a skip on the very edge that ends a peak pass, which the
  sequencer counts as a gap.
- A peak held for another pilot's open window can pair in the next block with
  another held peak of its own block, so a second, weaker pair of one block
  can be reported a block later, as two late peaks already could.
- The register of the station time reset view samples an asynchronous signal;
  its settling time was not worked out. `station_time_valid` still comes from
  the synchronizer output through logic.
- `make check-reset-cones` reads the synthesized netlist, before scan
  insertion and layout.
- Mutant survivors without a better test: 2, 9, 21 and 25 (all modules), for
  the reasons in `runs/03_mutants.rst`, and 95 and 106 (control logic), which were
  not analysed beyond reading the RTL.
- OpenSTA's violator list leaves out a pin a fraction over its limit (run
  20b). The closing stage and the ECO stage's last check read the full
  listing of the worst 2,000 pins instead; the routed repair and the ECO
  stage's rounds still read the violator list.
- `flow/close.tcl` repeats the extraction procedure of `flow/repair.tcl`
  and `flow/eco.tcl`.
- Every stage of run 19b took two to four times as long as in run 17e, and
  detailed routing started from 35,357 violations. The cause was not traced.
- The ECO stage's antenna pass gives a gate that keeps its violation after
  a diode of its own the next buffer or inverter size. Any other gate gets
  another diode, which the router can join to the wrong part of the net
  again, and the stage then stops after three passes. Why the router joins
  a diode there was not traced (run 21b, `wire13602/A`).
- The ECO stage's 0.05 ns hold margin sits on timing that reads
  register-to-register hold about 28 ps worse than sign-off, so most of the
  ECO revision's hold cells buy margin that sign-off does not need
  (`runs/18a_hold_cells.rst`; its trace scripts are not in the repository).
- The spare mix has single-drive gates and one flip-flop a cluster.
- The 2,974 flops on no clock gate take the clock every cycle (release 1.3's
  count).
- The two Liberty sets (the kit's and the sign-off command's copy) differ in
  input capacitance ranges, so the hand-off reports read a little less
  slack than sign-off.
- Three places in the flow insert a buffer ahead of clock pins with code of
  the same shape (`flow/cts.tcl`, `flow/clock_balance.tcl` and
  `flow/tree_columns.tcl`).

RTL freeze: the RTL was frozen at commit `73732c6`. It changed after that for
the pilot flag of stepping C, for the five design faults of run 19a (review
rows 66 to 70) and for the window limit of run 21a (review row 71); its last
change is `5e75255`. Coverage and both mutant bars are met on that RTL with
the tests of commit `8419477` (run 21a, 86.7% and 90.0%).

Base targets, release 2.1 (run 21b):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | run 21b, `bench` | met |
| Longest block | at most 4,352 cycles | 4,097 cycles (`bench_max_block_cycles`) | run 21b, `goals` | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 21b, `goals` | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% by the design's own bench | run 21b, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% | run 21b, `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 90.0% | run 21b, `mutants` | met |
| Planted faults | each caught | 7 of 7 (the flag's window, clear and reset, the late limit, the skip flag, the write slots) | run 21b, `faults` | met |
| Pilot write slots under the rule for 0x4 packets | a read waits only after a read of its own SRAM | proved, k-induction depth 4 | run 21b, `make prove-pilot-slots` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 21b, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 21b | met |
| Reset cones of the pilot SRAM inputs and the station time | no asynchronously reset flop | none (155 and 66 startpoint flops) | run 21b, `make check-reset-cones` | met |
| Cells at first synthesis | about 32,000 (estimate) | 56,384 | run 21b, `size` | over the estimate, under the 64,000 ceiling |
| Setup, every mode and corner, extracted | no negative slack | worst +0.124 ns | run 21b, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | worst +0.041 ns | run 21b, `slack` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over; worst slew 0.862 ns (`_70814_/A2`), worst SRAM output 59.4 fF, slow corner | run 21b, `electrical` | met |
| Routing, LVS, antennas, DRC (main rules) | clean | pass | run 21b | met |
| Grid, placement, macros, clocks | clean | pass | run 21b | met |
| Power and static drop | at most 70.0 mW; drop at most 3% | 64.31 mW on the workload, static drop 0.039% | run 21b, `power`, `ir` | met |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,289 to 1,290 flops and 65 flops; the 86 spare flops on no chain | run 21b, `make check-final` | met |
| Spare cells | about 1% of the instances, at most 1.5% of the cell area, every flip-flop within about 200 µm of a cluster | 86 clusters, 1.09% of 70,855 instances, 14,980 µm² (1.19%), farthest flip-flop 192.2 µm | run 21b, `make check-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 21b, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output | run 21b, `make xcheck` | met |
| Register skew, slow corner | aim under 0.5 ns | 0.569 ns (project's clock report; release 2.0: 0.709 ns) | run 21b, `make clock-final` | not met (an aim, not a limit) |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup met | 0.693 to 1.025 ns (mean 0.894 ns), read setup +0.137 ns, write setup -0.016 ns (`A_ADDR[5]` of pilot SRAM 2, on the kit's Liberty) | run 21b, `make clock-final` | not met (write setup) |
| Hold-buffer share | under 8% of cell area | 0.78% | run 21b, `make clock-final` | met |

The mutant score is that of one draw. The check sets aside and redraws
mutants that change only idle SRAM pins or scan mode, and a proof that does
not finish in time counts as a survivor, so the score can move between runs
of the same RTL and bench.

ECO revision, release 2.1 (run 21b): SIGNOFF PASS, 30 passed; setup
+0.204 ns (pilot SRAM 3 `A_DOUT[10]` to its read register) and hold
+0.067 ns at 60 ps over both modes and all corners, no pin over 0.6 ns
(worst `wire9417/A` at 0.566 ns, slow), worst SRAM output 59.6 fF, 64.57 mW,
static drop 0.038%; 1,072 cells added (1.49%, 312 hold buffers, 13 diodes,
18 route buffers on 4 nets routed round a macro), 497 resized, 200 moved
(0.28%), hold cells 1.16% of cell area; macros, flops, clock gates and the
1,118 spare cells frozen (`make eco-check`, PASS). The ECO stage took
94.8 min at 12 threads. The routed base of run 21b timed at the ECO's bars
(`make eco-figures`, a measurement and not a sign-off) has 708 pins over
0.6 ns at the slow corner (run 20c: 601), worst `_70814_/A2` at 0.862 ns.

CI (`.ci/run`, empty HOME) passed from a clean clone of `bb8a7f2` in
16 min 29 s (OpenROAD at 2 threads, the sign-off command at 3 jobs, 7 of 7
test steps); the commit after it changes only this paragraph. It runs the
vectors check, the pilot write-slot proof, the sign-off command's lock, design, bench, coverage and mutant checks, the flow
through global placement, the early sign-off run, the floorplan check on
`7_global.odb` and the reset-cone check on the synthesized netlist. Scan
chains are held to their targets only by `make check-floorplan` on
`9_stitch.odb` and `make check-final`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, the pilot write-slot proof, sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run, the floorplan check on the globally placed design and the reset-cone check on the synthesized netlist |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, the project's own checks on the final layout (floorplan and scan chains, scan flush, four-state reset check, clock report, ECO figures, pictures, clock-tree guards, reset cones, pilot write-slot proof), the base's hand-off views (`make views-base`), then the ECO revision and its checks (`make signoff-eco`) and its views; the ECO stage runs beside the base's sign-off run. It stops on any level whose sign-off run fails |
| `make prove-pilot-slots` | proves on `bpd_pilot` alone (SymbiYosys, k-induction) that under the rule for 0x4 packets a pilot read waits only on the edge after a read of its own SRAM and never twice in a row; part of `make test` and `make signoff` |
| `make check-reset-cones` | on the synthesized netlist: no flop with an asynchronous reset in the cone of a pilot SRAM input, and no flop reset by `rst_tref_n` in the cone of the station time register (OpenSTA) |
| `make sim` | the testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make stitch`, `make spares`, `make cts`, `make groute`, `make route`, `make repair`, `make antenna`, `make close`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed. `make close` buffers along its routed wire each net still over a limit and stops on any miss left (`CLOSE_ROUNDS=0` checks without buffering) |
| `make eco`, `make signoff-eco` | the ECO stage on the base's routed database, then its GDS, its sign-off run (`signoff/mesa_bpd_eco.toml`) and its frozen and budget checks |
| `make views` | hand-off views of the base and the ECO revision under `build/views/`: GDS, database, netlist, SPEF and Liberty for each corner, SDC for each mode and corner (one corner a session), abstract LEF, timing reports on those SDC files |
| `make check-floorplan`, `make check-final` | hold the stitched and the final design to the floorplan and scan targets, and the final design to the spare plan (`make check-spare-faults`, which `check-final` runs, requires that check to fail on six planted faults) |
| `make check-clock-guards` | plants a tree net with nine loads, a row of SRAM blocks across the core and an SRAM lead 0.2 ns off in the tree stage's database, and requires the tree stage's column pass and the global-route stage's lead check to stop on each (part of `make signoff`) |
| `make clock-report`, `make clock-final` | insertion delay, skew by branch, SRAM lead, SRAM read and write setup, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Release

Release 2.1 is run 21b (`runs/21_release.rst`): a new layout from synthesis
of `5e75255` in a clean clone with an empty build folder, brought to
`4aeb3ec` (tests, proof and documents of run 21a) before its sign-off and to
`f166b17` (the ECO stage's antenna pass) before its ECO stage. Placement ran
at 8 threads and the later stages at 12, and the stamps do not hold the
thread count, so the run is repeated exactly by:

    make place THREADS=8
    make gds THREADS=12
    make signoff-base SIGNOFF_RECORD=--record THREADS=3 SIGNOFF_JOBS=4
    make eco-gds THREADS=12
    make signoff-eco SIGNOFF_RECORD=--record SIGNOFF_JOBS=12 THREADS=2
    make views-eco THREADS=2

`make signoff` runs the same steps at one thread count.

| Level | Sign-off run | `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 30 passed (`make signoff-base`) | SIGNOFF PASS, 31 passed (`-j 3`, own `--out`, on the same build) |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed (`make signoff-eco`) | SIGNOFF PASS, 31 passed (`-j 12`, own `--out`, on the same build) |

Release 2.0 is run 20c (`runs/20_release.rst`): the layout of run 19b
(`runs/19b_release.rst`, a new layout of the mended RTL from synthesis, from
a clean clone of `4d1af89` brought to `d104bec`) closed by the stage `13_close`. Run 20c
is a clean clone of `d31731f`, brought to `0e51090` before its ECO stage,
with run 19b's build folder copied in up to the antenna stage, whose
stages kept their content stamps and were not redone:

    make signoff SIGNOFF_RECORD=--record THREADS=8

| Level | `make signoff` | `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed (`-j 4`, own `--out`, on the same build) |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed (`make signoff-eco SIGNOFF_RECORD=--record THREADS=8` on the same build, after the invocation had stopped) | SIGNOFF PASS, 31 passed (`-j 8`, own `--out`, on the same build) |

The own checks after the base's sign-off run stopped at `check-clock-guards`,
whose planted fanout fault no longer reached the guard on run 19b's tree;
the fault was mended (`483c463`) and the own checks were run by hand on the
same build. A layout run from synthesis of one commit was not made for
release 2.0: the stages up to the antenna stage ran at `d104bec`, and the
later commits change none of their inputs (the stamps show it). The clone
had `../shared/lock` beside it, so `lock` compared it.

Release 1.3 is commit `062f9fa`, run 18c (`runs/18c_release.rst`): stepping
C beside steppings A and B of release 1.2.1. Its stepping C is a metal-only
change of stepping B, built by the targets that commit `af21055` has. From a
clean clone of that commit:

    make signoff SIGNOFF_RECORD=--record THREADS=8
    make check-steppings-ab REFERENCE_DIR=<run 17e's build/flow folder>
    signoff run signoff/mesa_bpd.toml --release -j 4 --out <folder>
    signoff run signoff/mesa_bpd_eco.toml --release -j 4 --out <folder>
    signoff run signoff/mesa_bpd_c.toml --release -j 4 --out <folder>

| Level | `make signoff` | `--release` |
|---|---|---|
| `mesa_bpd` (stepping A) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed |
| `mesa_bpd_eco` (stepping B) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 31 passed |
| `mesa_bpd_c` (stepping C) | SIGNOFF FAIL in the invocation of `cb6a66b` (30 passed, `faults` failed); SIGNOFF PASS, 31 passed, when repeated at `062f9fa` on the same build | SIGNOFF PASS, 32 passed |

Release 1.2.1 is commit `b85a7f2`, run 17e (`runs/17e_release.rst`), built
and released from a clean clone of that commit with `make signoff
SIGNOFF_RECORD=--record THREADS=8` and `--release` on both levels (29 and 30
passed, then 30 and 31). Release 1.3 rebuilt its two levels byte for byte.

Release 1.2 is commit `a7ed586`, run 17c (`runs/17c_release.rst`), built and
released with the same three commands from a clean clone of that commit:
both levels signed off in the invocation (29 and 30 passed) and with
`--release` (30 and 31 passed), in 4 h 51 min at 8 threads on the previous
machine.

Release 1.1 is commit `6b78a19`, run 16 (`runs/16_release.rst`), built and
released with the same three commands from a clean clone of that commit: both
levels signed off in the invocation (29 and 30 passed) and with `--release`
(30 and 31 passed), in 5 h 42 min at 8 threads. Its `make signoff` runs the
ECO stage after the base's checks and views, not beside them.

Release 1.0 is commit `c61d6c7`, run 13 (`runs/13_release.rst`), built and
released the same way. A checkout of `c61d6c7` was built again to GDS on
another machine in run 14, at 6 threads, and gave the same final database as
runs 10 and 13 (SHA-256 `9fe92693…`), so release 1.0 stays buildable from its
commit with the same three commands.

| Level | 1.0: `make signoff` | 1.0: `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, KLayout's Python module, Verilator, Icarus
Verilog, SymbiYosys with yosys-smtbmc and Yices, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
