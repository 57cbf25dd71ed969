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

The routed block of run 17e (release 1.2.1's base): SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

**Release 1.2.1 is run 17e, commit `b85a7f2`:** release 1.2 with the
register tree kept off the SRAM columns and balanced on global-route
parasitics, which closes the part of release 1.2's review finding 2 that
was left open. Both levels are signed off (`SIGNOFF PASS mesa_bpd` and
`SIGNOFF PASS mesa_bpd_eco`, also with `--release`) from one clean
`make signoff` of that commit (`runs/17e_release.rst` and the release
section), with every target of 1.1 and 1.2 met at both levels:

- Register skew at the slow corner: 0.455 ns on the sign-off command's
  `clocks` check and 0.470 ns on the project's clock report, under the
  0.5 ns aim (1.2: 0.740 and 0.776 ns; 1.1: 0.835 and 0.876 ns), with the
  clock-pin slew at 77.3 ps (typical, `clocks`) and workload power at
  63.75 mW. The tree builder had left 18 tree nets across an SRAM column,
  where the SRAMs block the clock's only vertical layer; the tree stage's
  column pass now leaves none, and the global-route stage balances the trees
  on the routes (runs 17d and 17e; `doc/plan.rst`, section Clocks and test).
- Spare cells as in 1.2: 82 clusters, each one scan flip-flop with reset
  (`sg13g2_sdfrbpq_1`), `inv_2`, `buf_2`, `nand2_1`, `nor2_1`, `a21oi_1`,
  `o21ai_1`, `xnor2_1` and `mux2_1`, with one high and three low tie cells:
  738 spares (1.06% of the instances), 1,066 cells with the ties,
  14,283 µm² (1.16% of the cell area), every flip-flop within 193.9 µm of a
  cluster, none in the densest windows but six in the pilot channel, where
  nothing clearer reaches (`doc/plan.rst`, section Spare cells;
  `doc/integration.rst`). Gates and ties are `dont_touch` and fixed; the
  spare flip-flops hang on the register tree and stay out of the scan
  chains. `make check-final` holds the layout to the plan, and the ECO
  stage leaves every spare as the base has it.
- Hand-off timing: the base's reports on the kit's Liberty have no negative
  slack in any mode or corner (functional hold at the fast corner
  +0.049 ns), nor have the ECO revision's (+0.037 ns at 60 ps).
- Repeatability: every checkpoint of run 17e up to the clock tree stage
  equals those of run 17d's builds of the same flow, and its `9_spares.odb` equals
  the rebuild of release 1.2's flow. The global-route and detailed-route
  stages, run again at 8 threads from run 17e's `11_cts.odb`, gave its
  `12_groute.odb` and `13_route.odb` byte for byte.
- Workload power 63.75 mW (base) and 64.06 mW (ECO revision), under the
  70.0 mW target; the balancing cost 0.62 mW in the clock network.

**Release 1.2 is run 17c, commit `a7ed586`,** spare cells in the base, the
base's hand-off timing clean and the ECO revision re-derived, at 63.2 mW
(`runs/17c_release.rst`); its register skew was 0.740 ns (`clocks`).
**Release 1.1 is run 16, commit `6b78a19`,** the block's power recovery,
signed off at both levels at 61.8 mW (`runs/16_release.rst`). **Release 1.0
is run 13, commit `c61d6c7`** (`runs/13_release.rst`). All three stay
buildable from their commits (release section).

| Workload power | 1.0 (runs 10 and 13) | 1.1 (run 16) | 1.2 (run 17c) | 1.2.1 (run 17e) |
|---|---|---|---|---|
| Clock network | 30.9 mW | 14.8 mW | 15.6 mW | 16.2 mW |
| Sequential cells | 26.5 mW | 26.3 mW | 26.8 mW | 26.8 mW |
| Combinational cells | 9.5 mW | 9.5 mW | 9.4 mW | 9.4 mW |
| SRAMs | 11.3 mW | 11.3 mW | 11.3 mW | 11.3 mW |
| Total | 78.1 mW | 61.8 mW (-21%) | 63.2 mW (-19%) | 63.75 mW (-18%), target at most 70.0 mW |

1.0's split is from its rebuild in run 14, which gave the same final
database as runs 10 and 13.

Open items:

- `signoff/pending` holds the early run's `tool:` row, which covers
  `signoff run --early` alone (see CI below; tried again with signoff 1.6d
  on the rebuilt `7_global.odb` of run 17d: the same 8 of 24 exceptions).

Known weaknesses:

- The SRAM write setup margin is +0.196 ns at the slow corner (release 1.2:
  +0.205 ns; 1.1: +1.110 ns), because the routed repair puts hold cells on
  SRAM input paths for the SRAM input hold at the fast corner. It is met and
  is the first margin to watch.
- The register skew after routing (0.470 ns on the clock report, run 17e)
  is above what the balancing leaves at global route (0.276 ns in run
  17d): the balancing times the trees on global routes, and detailed
  routing in the narrow pilot channel still moves its clock nets, so the
  latest clock pins are there (`runs/17e_release.rst`). The balancing also
  raises the mean insertion by 0.30 ns at the slow corner and adds 485
  clock cells (2,542 against 2,057).
- `make check-clock-guards`, which requires the register tree guards to
  stop on planted faults, is not part of `make signoff`; run 17e ran it by
  hand on its own `10_tree.odb`.
- The spare mix has single-drive gates, which drive about 200 µm of new wire
  within the ECO's 0.6 ns except the `o21ai_1`, and one flip-flop a
  cluster, so a 4-bit register takes flops up to 460 to 700 µm apart in the
  pairing and input units (`doc/design_review.rst`, rows 33 and 37). A used
  spare flip-flop is outside the scan chains.
- The port delays' reference pin is the register clock pin nearest the mean
  arrival, picked by the sign-off command's SDC helper from every register
  clock pin, spare flip-flops included. Release 1.2's slow-corner hand-off
  SDC named `spare_49_flop/CLK`; release 1.2.1's names
  `g_lane[1].u_lane.partial_im_carry[19]_reg/CLK`. A spare flop is on the
  register tree, and a metal-only change that uses it keeps it there.
- The antenna stage can need up to three rounds, each an incremental route
  of the whole block (run 17c: two rounds, 24 min; run 17e: one, 6 min).
- The 2,974 flops on no clock gate take the clock every cycle, and only an
  RTL change would gate them.
- The two Liberty sets (the kit's, read by the flow and the views, and the
  sign-off command's copy) differ only in the kit's input capacitance
  ranges, so the hand-off reports read a little less slack than sign-off
  (`doc/integration.rst`).
- Three places in the flow insert a buffer ahead of clock pins with code of
  the same shape (`flow/cts.tcl`, `flow/clock_balance.tcl` and
  `flow/tree_columns.tcl`); they stay apart so that release 1.2.1's flow
  is what was built.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets, release 1.2.1 (run 17e at `b85a7f2`; 1.2's figures
are in `runs/17c_release.rst`, 1.1's in `runs/16_release.rst`, and all three
side by side in `runs/17e_release.rst`; 1.0's in `runs/13_release.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | run 17e, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 17e, `goals` | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 17e, `goals` | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% (99.9% and 99.6% by the design's own bench, which binds at a release) | run 17e, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 90% (27 of 30) in run 17e; 86.7% in runs 10, 13, 14, 16 and 17c | each run's `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% (16 of 20) in run 17e; 80% in runs 10, 13, 14, 16 and 17c | each run's `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 17e, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 17e | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,774 µm²) | run 17e | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling; the plan's size section |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops; the 82 spare flops on no chain | run 17e, `make check-final` | met |
| Spare cells | about 1% of the instances, at most 1.5% of the cell area, every flip-flop within about 200 µm of a cluster | 738 spares in 82 clusters (1.06%), 14,283 µm² with ties (1.16%), farthest flip-flop 193.9 µm | run 17e, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 77.3 ps worst clock-pin slew, insertion 2.53 ns mean (slow) | run 17e, `clocks` | met |
| Register skew, slow corner | aim under 0.5 ns | 0.455 ns (`clocks`), 0.470 ns (project's clock report) | run 17e | met |
| Tree nets across an SRAM column | none (the tree stage's column pass) | 18 after the tree builder, 0 after the pass | run 17e, tree stage log | met |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup and SRAM input hold met | 0.694 to 0.933 ns routed (mean 0.838 ns), read setup +0.519 ns, write setup +0.196 ns, SRAM input hold at 60 ps +0.040 ns (fast) | run 17e, `make clock-final` | met, write margin thin (known weaknesses) |
| Hold-buffer share | under 8% of cell area | 0.64% | run 17e, `make clock-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 17e, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | run 17e, `make xcheck` | met |
| Setup, every mode and corner, extracted | no negative slack | func +0.285 / +1.625 / +2.265 ns (slow / typ / fast); shift +17.89 / +18.65 / +19.09 ns | run 17e, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | func +0.194 / +0.135 / +0.074 ns; shift the same | run 17e, `slack` | met |
| Hand-off timing reports, kit's Liberty | no negative slack in any mode or corner | 0 failing endpoints; worst setup +0.080 ns (func, slow), worst hold +0.049 ns (func and shift, fast) | run 17e, `make views-base` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 17e, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over (worst data slew 0.729 ns, slow) | run 17e, `electrical`, `make eco-figures` | met |
| Routing and LVS | no open, no short | no open net, LVS clean | run 17e, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (31 diodes in the antenna stage's one round) | run 17e, `antenna` | met |
| Grid, placement, macros | clean | clean | run 17e | met |
| Utilization, cells and macros | 52 ± 2% | 52.5% (cells 1,248,598 µm²) | run 17e, `placement` | met |
| Power and static drop | at most 70.0 mW; drop at most 3% | 63.75 mW on the workload (1.2: 63.16 mW), static drop 0.043% | run 17e, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 17e, `drc` | met |

The mutant score is that of one draw. The check sets aside and redraws
mutants that change only idle SRAM pins or scan mode (22 in run 14), and a
proof that does not finish in time counts as a survivor, so the score can
move between runs of the same RTL and bench. Each figure is given with its
run against the bar.

The base at the ECO's margins (`make eco-figures`, a measurement and not a
sign-off): run 17e, 507 pins over 0.6 ns at the slow corner (worst
0.729 ns) and no hold endpoint failing at 60 ps (fast +0.054 ns); run 17c,
513 pins (worst 0.742 ns) and none (+0.044 ns); run 16, 493 pins (worst
0.817 ns) and one hold endpoint (-0.018 ns); runs 10 and 13, 503 pins
(worst 0.761 ns) and none.

ECO revision targets, release 1.2.1 (run 17e at `b85a7f2`, the ECO stage on
run 17e's base; 1.2's and 1.1's ECO figures are in `runs/17c_release.rst`
and `runs/16_release.rst`, 1.2's beside these in `runs/17e_release.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | no negative slack | func +0.303 / +1.632 / +2.265 ns (slow / typ / fast); shift +17.89 / +18.65 / +19.09 ns | run 17e, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.215 / +0.130 / +0.067 ns; shift +0.215 / +0.139 / +0.070 ns | run 17e, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over (worst 0.557 ns, slow) | run 17e, `electrical` | met |
| Frozen logic, ports, pins, order, outline, clock tree | unchanged | pass (935 added, 453 resized, 234 moved, 3,957 nets rerouted) | run 17e, `frozen` | met |
| Macros, flops and spare cells | place, orientation and master of the base | pass (10 macros, 9,096 flops, latches and clock gates, 1,066 spare cells) | run 17e, `scripts/eco_frozen.tcl` | met |
| Instances added | at most 3% | 952 (1.347%), 308 hold buffers and 17 diodes among them | run 17e, `scripts/eco_budget.tcl` | met |
| Instances moved | at most 3% | 234 (0.331%) | run 17e, `scripts/eco_budget.tcl` | met |
| Hold-buffer share | under 8% of cell area | 1.034% (800 cells, the base's included) | run 17e, `scripts/eco_budget.tcl` | met |
| Equivalence with the base's final netlist | pass | pass | run 17e, `equiv` | met |
| Antennas, routing, LVS, DRC | clean | 0 antenna nets, no open, LVS clean, 0 DRC markers (main rules) | run 17e | met |
| Utilization | 52 ± 2% (base's band) | 52.9% | run 17e, `placement` | met |
| Hand-off timing reports, kit's Liberty | no negative slack in any mode or corner | 0 failing endpoints; worst setup +0.144 ns (func, slow), worst hold at 60 ps +0.037 ns (func, fast) | run 17e, `make views-eco` | met |
| Power and static drop | at most 70.0 mW; drop at most 3% | 64.06 mW, 0.042% | run 17e, `power`, `ir` | met |

CI (`.ci/run`, empty HOME) passed from a clean clone of `c148455` in
8 min 30 s on the present machine (OpenROAD at 4 threads, the sign-off
command at 4 jobs, 5 of 5 test steps, beside run 17e's detailed route), and
before that from clean clones of `a7ed586` (18 min), `97e4c12` (15 min
27 s) and `0e09f36` (15 min 34 s) on the previous one. It runs the vectors
check, the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement, the early sign-off run and the
floorplan check on `7_global.odb`. The early run's exception match on the
unstitched database is a `tool:` row in `signoff/pending` (tried again with
signoff 1.6d on run 17a's `7_global.odb` and on its rebuild for run 17d:
the same 8 of 24 exceptions). Scan
chains are held to their targets only by `make check-floorplan` on
`9_stitch.odb` and `make check-final`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check on the globally placed design |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, the project's own checks on the final layout (floorplan and scan chains, scan flush, four-state reset check, clock report, ECO figures, pictures), the base's hand-off views (`make views-base`), then the ECO revision and its checks (`make signoff-eco`) and its views (`make views-eco`); the ECO stage runs beside the base's sign-off run and checks |
| `make sim` | the testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make stitch`, `make spares`, `make cts`, `make groute`, `make route`, `make repair`, `make antenna`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco`, `make signoff-eco` | the ECO stage on the base's routed database, then its GDS, its sign-off run (`signoff/mesa_bpd_eco.toml`) and its frozen and budget checks |
| `make views` | hand-off views of both revisions under `build/views/`: GDS, database, netlist, SPEF and Liberty for each corner, SDC for each mode and corner (one corner a session), abstract LEF, timing reports on those SDC files |
| `make check-floorplan`, `make check-final` | hold the stitched and the final design to the floorplan and scan targets, and the final design to the spare plan (`make check-spare-faults`, which `check-final` runs, requires that check to fail on six planted faults) |
| `make check-clock-guards` | plants a tree net with nine loads, a row of SRAM blocks across the core and an SRAM lead 0.2 ns off in the tree stage's database, and requires the tree stage's column pass and the global-route stage's lead check to stop on each (not part of `make signoff`) |
| `make clock-report`, `make clock-final` | insertion delay, skew by branch, SRAM lead, SRAM read and write setup, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Release

Release 1.2.1 is commit `b85a7f2`, run 17e (`runs/17e_release.rst`):
release 1.2 with the register tree kept off the SRAM columns and balanced on
global-route parasitics, at 63.75 mW (base) and 64.06 mW (ECO revision).
From a clean clone of that commit:

    make signoff SIGNOFF_RECORD=--record THREADS=8
    signoff run signoff/mesa_bpd.toml --release -j 6 --out <folder>
    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <folder>

| Level | `make signoff` | `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

The invocation took 2 h 9 min at 8 threads on the present machine: the
base to GDS in 1 h 18 min, the ECO stage in 31 min beside the base's
sign-off run and checks. The base's `--release` took 17 min and the ECO's
18 min. Each `--release` ran once the invocation's `--record` had
written that level's rows of `runs/signoff.csv`, so that `record` compares
the run with its own figures; the base's ran beside the invocation's ECO
stage, the ECO's beside its views. `signoff/pending` holds one row, the
early run's `tool:` row, which covers only `signoff run --early` and did not
bar either release.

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
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
