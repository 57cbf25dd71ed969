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

**Release 1.3 is run 18c, commit `062f9fa`** (`runs/18c_release.rst`). It
adds stepping C, a metal-only change on the spare cells of stepping B that
sets `status` bit 4, `pilot_mixed`, when a pilot write lands between a
block's first and last read of the pilot memory (`doc/interface.rst`,
section Pilot writes during a block). The block now has three levels:

| Level | Configuration | Layout | What it is |
|---|---|---|---|
| Stepping A, the base | `signoff/mesa_bpd.toml` | `14_final` | release 1.2.1's base, rebuilt |
| Stepping B, the ECO revision | `signoff/mesa_bpd_eco.toml` | `15_eco` | release 1.2.1's ECO revision, rebuilt |
| Stepping C | `signoff/mesa_bpd_c.toml` | `16_c` | stepping B with 16 spares rewired |

- Steppings A and B, rebuilt from 1.3's commit, equal release 1.2.1: the
  SHA-256 of both final databases equals run 17e's, and their GDS files
  match run 17e's on every layer (`make check-steppings-ab`). Their RTL,
  bench, model, vectors and scripts are as released; their function checks
  ran again in run 18c, with the figures below.
- Stepping C's RTL, bench, model and floorplan check are
  `eco/stepping_c.patch`, which `make stepc-src` applies to a copy in
  `build/c/src` (named by `design_c.json`). Its patch is written over
  stepping B's nets (`eco/stepping_c_logic.txt`), put on chosen spares
  (`eco/stepping_c_spares.txt`) and turned into the connection file by
  `scripts/eco_c_patch.py`. The layout stage routes only the 40 nets whose
  pins change, with every other wire held, and stops if any other net
  differs from stepping B (`doc/plan.rst`, section Stepping C;
  `runs/18b_stepping_c.rst`). No cell is added, removed, resized or moved;
  Metal1 to Metal5 and Via1 to Via4 change.
- One `make signoff SIGNOFF_RECORD=--record THREADS=8` from a clean clone
  built all three levels (2 h 48 min) and signed off steppings A and B.
  Stepping C passed 30 checks there but failed `faults`, because the
  sign-off command's copy of a project over 3 GB leaves out the connected
  netlist that the reset fault's own test reads. With that file added to
  the fault's `needs` (`062f9fa`), stepping C's sign-off run was repeated on
  the same build and passed. So 1.3 is signed off at all three levels, but
  not from a single clean invocation; the release section gives each run.
- Stepping B's 308 hold cells of 1.2.1 are traced (`runs/18a_hold_cells.rst`):
  none mends a miss at 60 ps. They buy the ECO stage's own 0.05 ns margin
  on scan and data links between distant branches of the register tree,
  and the tree's longer insertion in 1.2.1 accounts for about half of the
  rise from 163.
- `make check-clock-guards` is now part of `make signoff` (about 25 s).

**Release 1.2.1 is run 17e, commit `b85a7f2`** (`runs/17e_release.rst`): the
register tree kept off the SRAM columns and balanced on global-route
parasitics, register skew 0.455 ns at slow. **Release 1.2 is run 17c,
commit `a7ed586`,** spare cells in the base (`runs/17c_release.rst`).
**Release 1.1 is run 16, commit `6b78a19`,** the power recovery
(`runs/16_release.rst`). **Release 1.0 is run 13, commit `c61d6c7`**
(`runs/13_release.rst`). All stay buildable from their commits (release
section).

| Workload power | 1.0 (runs 10 and 13) | 1.1 (run 16) | 1.2 (run 17c) | 1.2.1 and 1.3, stepping A (runs 17e, 18c) |
|---|---|---|---|---|
| Clock network | 30.9 mW | 14.8 mW | 15.6 mW | 16.2 mW |
| Sequential cells | 26.5 mW | 26.3 mW | 26.8 mW | 26.8 mW |
| Combinational cells | 9.5 mW | 9.5 mW | 9.4 mW | 9.4 mW |
| SRAMs | 11.3 mW | 11.3 mW | 11.3 mW | 11.3 mW |
| Total | 78.1 mW | 61.8 mW (-21%) | 63.2 mW (-19%) | 63.75 mW (-18%), target at most 70.0 mW |

Stepping B reads 64.06 mW and stepping C 64.06 mW (run 18c).

Open items:

- Release 1.3 was not signed off from one clean invocation at all three
  levels (above). The next release invocation of this commit is expected
  to give SIGNOFF PASS at each level without a repeat.
- `signoff/pending` holds the early run's `tool:` row, which covers
  `signoff run --early` alone (tried again with signoff 1.6d: the same 8
  of 24 exceptions).

Known weaknesses:

- Stepping B's scan patterns are not valid for stepping C: its two used
  spare flip-flops are on no chain and load unknown values in a scan test,
  and `resp_data[4]` can capture the flag. Stepping C's patterns must be
  generated with `spare_45_flop` and `spare_62_flop` as non-scan cells of
  unknown state (`doc/integration.rst`, section Stepping C). The logic
  behind them (about 80 stuck-at faults, 0.015% of the block) is covered
  only by the testbench's status reads; no ATPG tool is run here.
- The layout stage routes each tapped net whole again rather than adding a
  branch, so tapped nets change length (`net12398` 102 to 504 µm, `_03611_`
  8 to 126 µm) and Metal5 and Via4 change with them.
- Stepping C's slowest new input transition is 0.473 ns at the slow corner
  (`resp_data[4]`'s `o21ai_1`), and `resp_data[4]` keeps +0.805 ns of its
  +1.48 ns of setup.
- Many spare outputs cannot be reached without moving other wires, since
  stepping B routed over them: `scripts/spare_access.py` finds, for example,
  no free landing on the `buf_2` outputs of clusters 45, 57, 62 and 79.
- The ECO stage's 0.05 ns hold margin sits on timing that reads
  register-to-register hold about 28 ps worse than sign-off, so most of
  stepping B's hold cells buy margin that sign-off does not need
  (`runs/18a_hold_cells.rst`; its trace scripts are not in the repository).
- The SRAM write setup margin is +0.196 ns at the slow corner in steppings
  A and B, because the routed repair puts hold cells on SRAM input paths.
- The register skew after routing (0.470 ns, clock report) is above what
  the balancing leaves at global route (0.276 ns in run 17d), because
  detailed routing in the pilot channel moves its clock nets.
- The spare mix has single-drive gates and one flip-flop a cluster.
- The antenna stage can need up to three rounds, each an incremental route
  of the whole block.
- The 2,974 flops on no clock gate take the clock every cycle.
- The two Liberty sets (the kit's and the sign-off command's copy) differ in
  input capacitance ranges, so the hand-off reports read a little less
  slack than sign-off.
- Three places in the flow insert a buffer ahead of clock pins with code of
  the same shape (`flow/cts.tcl`, `flow/clock_balance.tcl` and
  `flow/tree_columns.tcl`).

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Stepping A (base) targets, release 1.3 (run 18c at `062f9fa`, whose base is
byte for byte release 1.2.1's of run 18c; 1.2's figures are in
`runs/17c_release.rst`, 1.1's in `runs/16_release.rst`, 1.0's in
`runs/13_release.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | run 18c, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 18c, `goals` | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 18c, `goals` | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% (99.9% and 99.6% by the design's own bench, which binds at a release) | run 18c, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% (26 of 30) in run 18c; 90% in run 18c; 86.7% in runs 10, 13, 14, 16 and 17c | each run's `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% (16 of 20) in run 18c; 80% in runs 10, 13, 14, 16, 17c and 17e | each run's `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 18c, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 18c | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,774 µm²) | run 18c | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling; the plan's size section |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops; the 82 spare flops on no chain | run 18c, `make check-final` | met |
| Spare cells | about 1% of the instances, at most 1.5% of the cell area, every flip-flop within about 200 µm of a cluster | 738 spares in 82 clusters (1.06%), 14,283 µm² with ties (1.16%), farthest flip-flop 193.9 µm | run 18c, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 77.3 ps worst clock-pin slew, insertion 2.53 ns mean (slow) | run 18c, `clocks` | met |
| Register skew, slow corner | aim under 0.5 ns | 0.455 ns (`clocks`), 0.470 ns (project's clock report) | run 18c | met |
| Tree nets across an SRAM column | none (the tree stage's column pass) | 18 after the tree builder, 0 after the pass | run 18c, tree stage log | met |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup and SRAM input hold met | 0.694 to 0.933 ns routed (mean 0.838 ns), read setup +0.519 ns, write setup +0.196 ns, SRAM input hold at 60 ps +0.040 ns (fast) | run 18c, `make clock-final` | met, write margin thin (known weaknesses) |
| Hold-buffer share | under 8% of cell area | 0.64% | run 18c, `make clock-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 18c, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | run 18c, `make xcheck` | met |
| Setup, every mode and corner, extracted | no negative slack | func +0.285 / +1.625 / +2.265 ns (slow / typ / fast); shift +17.89 / +18.65 / +19.09 ns | run 18c, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | func +0.194 / +0.135 / +0.074 ns; shift the same | run 18c, `slack` | met |
| Hand-off timing reports, kit's Liberty | no negative slack in any mode or corner | 0 failing endpoints; worst setup +0.080 ns (func, slow), worst hold +0.049 ns (func and shift, fast) | run 18c, `make views-base` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 18c, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over (worst data slew 0.729 ns, slow) | run 18c, `electrical`, `make eco-figures` | met |
| Routing and LVS | no open, no short | no open net, LVS clean | run 18c, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (31 diodes in the antenna stage's one round) | run 18c, `antenna` | met |
| Grid, placement, macros | clean | clean | run 18c | met |
| Utilization, cells and macros | 52 ± 2% | 52.5% (cells 1,248,598 µm²) | run 18c, `placement` | met |
| Power and static drop | at most 70.0 mW; drop at most 3% | 63.75 mW on the workload (1.2: 63.16 mW), static drop 0.043% | run 18c, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 18c, `drc` | met |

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

Stepping B (ECO revision) targets, release 1.3 (run 18c at `062f9fa`, whose
ECO revision is byte for byte release 1.2.1's; 1.2's and 1.1's ECO figures
are in `runs/17c_release.rst` and `runs/16_release.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | no negative slack | func +0.303 / +1.632 / +2.265 ns (slow / typ / fast); shift +17.89 / +18.65 / +19.09 ns | run 18c, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.215 / +0.130 / +0.067 ns; shift +0.215 / +0.139 / +0.070 ns | run 18c, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over (worst 0.557 ns, slow) | run 18c, `electrical` | met |
| Frozen logic, ports, pins, order, outline, clock tree | unchanged | pass (935 added, 453 resized, 234 moved, 3,957 nets rerouted) | run 18c, `frozen` | met |
| Macros, flops and spare cells | place, orientation and master of the base | pass (10 macros, 9,096 flops, latches and clock gates, 1,066 spare cells) | run 18c, `scripts/eco_frozen.tcl` | met |
| Instances added | at most 3% | 952 (1.347%), 308 hold buffers and 17 diodes among them | run 18c, `scripts/eco_budget.tcl` | met |
| Instances moved | at most 3% | 234 (0.331%) | run 18c, `scripts/eco_budget.tcl` | met |
| Hold-buffer share | under 8% of cell area | 1.034% (800 cells, the base's included) | run 18c, `scripts/eco_budget.tcl` | met |
| Equivalence with the base's final netlist | pass | pass | run 18c, `equiv` | met |
| Antennas, routing, LVS, DRC | clean | 0 antenna nets, no open, LVS clean, 0 DRC markers (main rules) | run 18c | met |
| Utilization | 52 ± 2% (base's band) | 52.9% | run 18c, `placement` | met |
| Hand-off timing reports, kit's Liberty | no negative slack in any mode or corner | 0 failing endpoints; worst setup +0.144 ns (func, slow), worst hold at 60 ps +0.037 ns (func, fast) | run 18c, `make views-eco` | met |
| Power and static drop | at most 70.0 mW; drop at most 3% | 64.06 mW, 0.042% | run 18c, `power`, `ir` | met |

Stepping C targets, release 1.3 (run 18c: the layout from the invocation,
the sign-off figures from its repeated sign-off run on the same build):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench on stepping C's RTL, twelve runs and the scan-reset bench | all pass, same runs and time | 16 of 16 items pass; 1,266,841 cycles against 1,219,721 | run 18c, `bench` | met |
| New logic in `coverage/uncovered.txt` | none | none (one line, the sequencer's `default` branch, as in stepping A); lines 99.9%, branches 99.6% by the own bench | run 18c, `coverage` | met |
| Mutants, all modules and control logic | 26 of 30 and 14 of 20 | 86.7% and 80% | run 18c, `mutants` | met |
| Planted faults of the new flag | each caught | window late at the first read, early at the last read, clear winning over a set (bench), reset on its tie (four-state check) | run 18c, `faults` (4 of 4 in the repeated run; 3 of 4 in the invocation, see Status) | met |
| Gate simulation, equivalence with the resynthesised RTL, RTL match | pass | 24 of 24 runs; 9,009 registers proved | run 18c, `gatesim`, `equiv`, `rtl` | met |
| Frozen against stepping B | base layers, placement, ports, pins, order, outline, clock tree, TopVia1 to TopMetal2 | 0 changes; 0 cells added, removed, resized or moved; 40 nets rerouted, the patch's own | run 18c, `frozen` | met |
| Nets rerouted, the stage's own comparison | the patch's and no other, no clock net | 40 patch nets; 70,483 other nets and 217,579 cells compared, none different | run 18c, `build/flow/reports/16_c_route.txt` | met |
| Spares used | on the plan | 16: `mux2_1`, `o21ai_1` 2, `nand2_1` 3, `sdfrbpq_1` 2, `a21oi_1`, `inv_2` 5, in clusters 45, 57, 62, 67, 69 and 79; the rest tied and open | run 18c, `make check-final-c` | met |
| Masks changed | metal and via only | Metal1 to Metal5 and Via1 to Via4; no other layer | run 18c, `make gds-layers-c` | met |
| Setup, every mode and corner | no negative slack | func +0.301 / +1.632 / +2.265 ns (slow / typ / fast); shift +17.89 ns at slow | run 18c, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.215 / +0.130 / +0.067 ns; shift +0.215 / +0.139 / +0.070 ns | run 18c, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over | run 18c, `electrical` | met |
| Antennas, DRC (main rules), LVS, routing | clean | 0 antenna nets (no diode added), 0 DRC markers, LVS clean, no open | run 18c | met |
| Static drop | at most 3% | 0.042% | run 18c, `ir` | met |
| Scan chains and scan flush at 25 MHz | as stepping B | 8 of 8 chains pass | run 18c, `make scan-flush-c` | met |
| Four-state check with the new flag | no control output unknown | no unknown output on stepping C's RTL or netlist | run 18c, `make xcheck-c` | met |
| Block period and report latency | at most 4,352 and 8,704 cycles | 4,129 and 8,524 cycles | run 18c, `goals` | met |
| Workload power | at most 70.0 mW | 64.06 mW | run 18c, `power` | met |
| Hand-off timing reports, kit's Liberty | no negative slack in any mode or corner | 0 failing endpoints; worst setup +0.144 ns (func, slow), worst hold at 60 ps +0.037 ns (func, fast) | run 18c, `make views-c` | met |

CI (`.ci/run`, empty HOME) passed from a clean clone of `cb6a66b` in
14 min 17 s (OpenROAD at 4 threads, the sign-off command at 4 jobs, 7 of 7
test steps, beside run 18c's placement), and before that from clean clones
of `c148455` (8 min 30 s) and, on the previous machine, `a7ed586` (18 min).
It runs the vectors check, the sign-off command's lock, design, bench,
coverage and mutant checks, then applies stepping C's patch to a copy,
holds its connections and planted faults to their generators
(`make check-patch`) and runs the same sign-off checks on stepping C's RTL
and bench, then the flow through global placement, the early sign-off run
and the floorplan check on `7_global.odb`. The early run's exception match
on the unstitched database is a `tool:` row in `signoff/pending`. Scan
chains are held to their targets only by `make check-floorplan` on
`9_stitch.odb` and `make check-final`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check on the globally placed design |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, the project's own checks on the final layout (floorplan and scan chains, scan flush, four-state reset check, clock report, ECO figures, pictures, clock-tree guards), the base's hand-off views (`make views-base`), then the ECO revision and its checks (`make signoff-eco`), stepping C and its checks (`make signoff-c`) and the views of both; the ECO stage runs beside the base's sign-off run, and stepping C's build beside the ECO's sign-off run. It stops on any level whose sign-off run fails |
| `make stepc-src`, `make stepc-build`, `make signoff-c` | stepping C: the patch applied to a copy in `build/c/src` with its vectors, the resynthesis of its RTL, the connection and routing stages on stepping B's database (`16_c_connect`, `16_c`) and the GDS, then its sign-off run (`signoff/mesa_bpd_c.toml`), the floorplan and spare check (`make check-final-c`), the four-state check (`make xcheck-c`), the scan flush (`make scan-flush-c`), the layer comparison with stepping B (`make gds-layers-c`), `make check-patch` and its views (`make views-c`) |
| `make check-steppings-ab REFERENCE_DIR=<run 17e's build/flow>` | steppings A and B against release 1.2.1: SHA-256 of both final databases against `runs/17e_sha256.txt`, and each GDS layer by layer against run 17e's |
| `make function-c` | stepping C's lock, design, bench, coverage and mutant checks by the sign-off command |
| `make sim` | the testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make stitch`, `make spares`, `make cts`, `make groute`, `make route`, `make repair`, `make antenna`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco`, `make signoff-eco` | the ECO stage on the base's routed database, then its GDS, its sign-off run (`signoff/mesa_bpd_eco.toml`) and its frozen and budget checks |
| `make views` | hand-off views of steppings A and B under `build/views/` (`REVISION=c` for stepping C): GDS, database, netlist, SPEF and Liberty for each corner, SDC for each mode and corner (one corner a session), abstract LEF, timing reports on those SDC files |
| `make check-floorplan`, `make check-final` | hold the stitched and the final design to the floorplan and scan targets, and the final design to the spare plan (`make check-spare-faults`, which `check-final` runs, requires that check to fail on six planted faults) |
| `make check-clock-guards` | plants a tree net with nine loads, a row of SRAM blocks across the core and an SRAM lead 0.2 ns off in the tree stage's database, and requires the tree stage's column pass and the global-route stage's lead check to stop on each (part of `make signoff`) |
| `make clock-report`, `make clock-final` | insertion delay, skew by branch, SRAM lead, SRAM read and write setup, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Release

Release 1.3 is commit `062f9fa`, run 18c (`runs/18c_release.rst`): stepping
C beside steppings A and B of release 1.2.1. From a clean clone of that
commit:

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

The invocation ran from a clean clone of `cb6a66b` at 8 threads in 2 h
48 min. `cb6a66b` and `062f9fa` differ only in the reset fault's `needs` in
`signoff/mesa_bpd_c.toml`, which no stage reads, so the clone was brought
to `062f9fa` and only stepping C's sign-off run was repeated
(`make signoff-c-run SIGNOFF_RECORD=--record`). In the invocation the
sign-off runs found no `../shared/lock` beside the clone, so `lock` was not
applicable there. The `--release` runs compared it. The `make` of that
commit returned 0 although stepping C's run failed, because each sign-off
recipe piped into `tee`; the recipes of the commits after `062f9fa` stop on a failed run.

Release 1.2.1 is commit `b85a7f2`, run 17e (`runs/17e_release.rst`), built
and released from a clean clone of that commit with `make signoff
SIGNOFF_RECORD=--record THREADS=8` and `--release` on both levels (29 and 30
passed, then 30 and 31). Release 1.3 rebuilds its two levels byte for byte.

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
