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

The routed block of run 10: SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

**Release 1.0 is run 13, commit `c61d6c7`.** One clean
`make signoff SIGNOFF_RECORD=--record THREADS=8` built and signed off both
levels, and `signoff run --release` then passed on each: `SIGNOFF PASS mesa_bpd`
(30 passed) and `SIGNOFF PASS mesa_bpd_eco` (31 passed). Nothing is open in `signoff/pending` but the early run's
`tool:` row, which covers only `signoff run --early` (see CI below). See
`runs/13_release.rst` and the release section.

- Base revision: `SIGNOFF PASS mesa_bpd` (29 passed; frozen, rebuilt,
  levels, faults and record not applicable) in the invocation, then
  `SIGNOFF PASS mesa_bpd` in the release run (30 passed, record included).
  Setup and hold are met in both modes at every corner, with no slew, load,
  antenna, DRC or LVS fault. The base stages have not changed since
  `4d5558b`, and at 8 threads run 13 repeated run 10 exactly (the same
  final database, byte for byte), so its figures are run 10's. The
  project's own checks (floorplan and scan targets, scan flush, four-state
  check, clock report) pass on the same layout.
- ECO revision: `SIGNOFF PASS mesa_bpd_eco` (30 passed; rebuilt, levels,
  faults and record not applicable; the lock compared) in the invocation,
  then in the release run (31 passed). The ECO stage's database equals run
  12's byte for byte, so its figures are run 12's. The own frozen and budget
  checks pass.
- Known weaknesses: the ECO's utilization is 54.1%, 0.1 point over the
  base's 52 ± 2% band (which the ECO's limits do not bind); the ECO stage and
  the base's antenna stage share about 15 lines written twice; the routed
  repair's count of rerouted nets understates, since the resizer already
  drops the wires of the nets it edits (found by a probe in run 13, routing
  unaffected); the early run's exception match is a `tool:` row.
- Earlier: run 10 signed off the base and run 12 the ECO on it, but in two
  invocations (`runs/10_pilot_channel.rst`, `runs/12_eco_on_run10.rst`); run
  09 failed on setup and on slew and load at the pilot SRAMs, for causes
  fixed in run 10's flow.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets (run 13 at `c61d6c7`, which repeated run 10's layout
of `4d5558b` exactly; every figure below is the same in both runs):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | runs 10 and 13, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | runs 10 and 13 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | runs 10 and 13 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% | runs 10 and 13, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% | runs 10 and 13, `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% | runs 10 and 13, `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | runs 10 and 13, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | runs 10 and 13 | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,774 µm²) | runs 10 and 13, `goals` | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops | runs 10 and 13, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 68.3 ps worst clock-pin slew, skew 0.512 ns, insertion 2.06 ns | runs 10 and 13, `clocks` | met |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup and SRAM input hold met | 0.440 to 0.794 ns routed (mean 0.680 ns), read setup +0.360 ns, write setup +1.014 ns | runs 10 and 13, `make clock-final` | met |
| Hold-buffer share | under 8% of cell area | 0.86% | runs 10 and 13, `make clock-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | runs 10 and 13, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | runs 10 and 13, `make xcheck` | met |
| Setup, every mode and corner, extracted | no negative slack | func +0.293 / +1.611 / +2.239 ns (slow / typ / fast); shift +17.90 / +18.66 / +19.10 ns | runs 10 and 13, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | func +0.105 / +0.109 / +0.080 ns; shift +0.105 / +0.109 / +0.080 ns | runs 10 and 13, `slack` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | runs 10 and 13, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over | runs 10 and 13, `electrical` | met |
| Routing and LVS | no open, no short | no open net, LVS clean | runs 10 and 13, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (20 to 0 in the antenna stage's one round) | runs 10 and 13, `antenna` | met |
| Grid, placement, macros | clean | clean | runs 10 and 13 | met |
| Utilization, cells and macros | 52 ± 2% | 53.8% (cells 1,297,909 µm²) | runs 10 and 13, `placement`, `make check-final` | met |
| Power and static drop | drop at most 3% | 78.1 mW on the workload, static drop 0.058% | runs 10 and 13, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | runs 10 and 13, `drc` | met |

The base at the ECO's margins (runs 10 and 13, `make eco-figures`): 503 pins over
0.6 ns at the slow corner (worst 0.761 ns) and no hold endpoint failing at
60 ps at the slow or fast corner.

ECO revision targets (run 13 at `c61d6c7`, whose ECO database equals run 12's,
the ECO of `f303005` on run 10's base; every figure is the same in both runs):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | no negative slack | func +0.354 / +1.615 / +2.242 ns (slow / typ / fast); shift +17.92 / +18.69 / +19.12 ns | runs 12 and 13, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.099 / +0.099 / +0.073 ns; shift +0.099 / +0.099 / +0.073 ns | runs 12 and 13, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over | runs 12 and 13, `electrical` | met |
| Frozen logic, ports, pins, order, outline, clock tree | unchanged | pass (847 added, 462 resized, 242 moved, 3,817 nets rerouted) | runs 12 and 13, `frozen` | met |
| Macros and flops | place, orientation and master of the base | pass | runs 12 and 13, `scripts/eco_frozen.tcl` | met |
| Instances added | at most 3% | 857 (1.225% of 69,951) | runs 12 and 13, `scripts/eco_budget.tcl` | met |
| Instances moved | at most 3% | 242 (0.346%) | runs 12 and 13, `scripts/eco_budget.tcl` | met |
| Hold-buffer share | under 8% of cell area | 1.109% (890 cells, the base's included) | runs 12 and 13, `scripts/eco_budget.tcl` | met |
| Equivalence with the base's final netlist | pass | pass | runs 12 and 13, `equiv` | met |
| Antennas, routing, LVS, DRC | clean | 0 antenna nets, no open, LVS clean, 0 DRC markers | run 12 | met |
| Utilization | 52 ± 2% (base's band) | 54.1% | runs 12 and 13, `placement` | 0.1 point over the base's band, which the ECO's limits do not bind |
| Power and static drop | drop at most 3% | 78.3 mW, 0.056% | runs 12 and 13, `power`, `ir` | met |

CI (`.ci/run`, empty HOME) passed at commit `085cb97` in 14 min 17 s with
OpenROAD at 4 threads and the sign-off command at 4 jobs, on a machine shared
with flow runs. It runs the vectors check, the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement,
the early sign-off run and the floorplan check on `7_global.odb`. The early
run's exception match on the unstitched database is a `tool:` row in
`signoff/pending` (tried again on the database of run 10's flow: the same 8
of 24 exceptions). Scan chains are held to their targets only by
`make check-floorplan` on `9_stitch.odb` and `make check-final`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check on the globally placed design |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, the project's own checks on the final layout (floorplan and scan chains, scan flush, four-state reset check, clock report, ECO figures, pictures), the base's hand-off views (`make views-base`), then the ECO revision and its checks (`make signoff-eco`) and its views (`make views-eco`) |
| `make sim` | the testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make repair`, `make antenna`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco`, `make signoff-eco` | the ECO stage on the base's routed database, then its GDS, its sign-off run (`signoff/mesa_bpd_eco.toml`) and its frozen and budget checks |
| `make views` | hand-off views of both revisions under `build/views/`: GDS, database, netlist, SPEF and Liberty for each corner, SDC for each mode, abstract LEF, timing reports |
| `make check-floorplan`, `make check-final` | hold the stitched and the final design to the floorplan and scan targets |
| `make clock-report`, `make clock-final` | insertion delay, skew by branch, SRAM lead, SRAM read and write setup, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Release

Release 1.0 is commit `c61d6c7`, run 13 (`runs/13_release.rst`). From a
clean clone of that commit:

    make signoff SIGNOFF_RECORD=--record THREADS=8
    signoff run signoff/mesa_bpd.toml --release -j 6 --out <folder>
    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <folder>

| Level | `make signoff` | `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

The base's release ran while the invocation went on with its own checks,
the base views and the ECO stage; the ECO's release started with the
invocation's ECO sign-off run and ran beside it on the same files. Both
`--record` runs left `runs/signoff.csv` unchanged, since runs 10 and 12 had
recorded the same figures. `signoff/pending` holds one row, the early run's
`tool:` row, which covers only `signoff run --early` and did not bar either
release.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, KLayout's Python module, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
