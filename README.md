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

The routed block of run 16 (release 1.1's base): SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

**Release 1.0 is run 13, commit `c61d6c7`,** signed off at both levels
(`SIGNOFF PASS mesa_bpd` and `SIGNOFF PASS mesa_bpd_eco`, also with
`--release`). See `runs/13_release.rst` and the release section.

**Release 1.1 (power recovery) is being released in run 16**
(`runs/16_release.rst`), one `make signoff SIGNOFF_RECORD=--record
THREADS=8` from a clean clone of `6b78a19`, with the SRAM clock branch built
at a fanout of 3. Its base is signed off: `SIGNOFF PASS mesa_bpd` (29 passed)
in the invocation and `SIGNOFF PASS mesa_bpd` (30 passed) with `--release`,
at 61.8 mW on the workload against 1.0's 78.1 mW. The ECO revision on this
base was still running when this was written. Run 14 first sized the
register clock tree to the specification's 150 ps clock-pin slew
(`runs/14_clock_power.rst`); run 15's release attempt stopped on the ECO's
slew at one SRAM branch net (`runs/15_release_attempt.rst`).

| Workload power | 1.0 (runs 10 and 13) | Run 14 | 1.1 (run 16) |
|---|---|---|---|
| Clock network | 30.9 mW | 14.4 mW | 14.8 mW |
| Sequential cells | 26.5 mW | 26.3 mW | 26.3 mW |
| Combinational cells | 9.5 mW | 9.5 mW | 9.5 mW |
| SRAMs | 11.3 mW | 11.3 mW | 11.3 mW |
| Total | 78.1 mW | 61.5 mW (-21%) | 61.8 mW (-21%), target at most 70.0 mW |

1.0's split is from its rebuild in run 14, which gave the same final
database as runs 10 and 13.

- Open: `signoff/pending` holds the early run's `tool:` row, which covers
  `signoff run --early` alone (see CI below; tried again in run 16,
  unchanged).
- Known weaknesses: the antenna stage needs up to three rounds, each an
  incremental route of the whole block (run 16: two rounds, 26 min); the
  fast corner's hold margin fell from +0.080 ns in 1.0 to +0.016 ns (run 14)
  and +0.002 ns (run 16) on the input path `in_i1[3]` to
  `u_input.word[15]_reg`, because the routed repair picks the port delays'
  reference pin before reading its extraction, about 0.1 ns late on the new
  tree, so it buffers none of the input registers (the ECO stage was fixed
  for the same cause, the routed repair was not); the 2,974 flops on no
  clock gate take the clock every cycle, and only an RTL change would gate
  them; global route does not repeat exactly at 8 threads (run 15 differed
  from run 14 by 4 vias), so a rebuilt base matches its run's figures only
  closely; in run 16 one register tree net took a 0.7 mm detour on Metal5,
  which raised the register skew at the slow corner from 0.729 to 0.876 ns
  (no bar on skew; setup and hold met).
- The SRAM clock branch of 1.0 and run 14 hung seven SRAMs on each of two
  buffers, whose routed nets of about 4 mm reached 0.65 ns of slew at the
  slow corner, over the ECO's 0.6 ns (run 15). The tree stage now builds the
  branch with a fanout of 3 and its root beside the port: in run 16 no clock
  pin is among the base's 493 pins over 0.6 ns at the ECO's bars.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets, release 1.1 (run 16 at `6b78a19`; 1.0's figures are
in `runs/13_release.rst`, run 14's in `runs/14_clock_power.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | run 16, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 16 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 16 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% (99.9% and 99.6% by the design's own bench, which binds at a release) | run 16, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% in run 16; 86.7% in runs 10, 13 and 14 | each run's `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% in run 16; 80% in runs 10, 13 and 14 | each run's `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 16, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 16 | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,774 µm²) | run 16, `goals` | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling; the plan's size section |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops | run 16, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 81.1 ps worst clock-pin slew, skew 0.835 ns, insertion 2.24 ns | run 16, `clocks` | met |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup and SRAM input hold met | 0.651 to 0.921 ns routed (mean 0.809 ns), read setup +0.553 ns, write setup +1.110 ns, SRAM input hold at 60 ps +0.035 ns (fast) | run 16, `make clock-final` | met |
| Hold-buffer share | under 8% of cell area | 1.07% | run 16, `make clock-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 16, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | run 16, `make xcheck` | met |
| Setup, every mode and corner, extracted | no negative slack | func +0.257 / +1.588 / +2.211 ns (slow / typ / fast); shift +17.85 / +18.63 / +19.08 ns | run 16, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | func +0.161 / +0.058 / +0.002 ns; shift +0.176 / +0.117 / +0.065 ns | run 16, `slack` | met, fast func margin thin (known weaknesses) |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 16, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over (worst data slew 0.817 ns, slow) | run 16, `electrical` | met |
| Routing and LVS | no open, no short | no open net, LVS clean | run 16, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (25 to 4 to 0 in the antenna stage's two rounds) | run 16, `antenna` | met |
| Grid, placement, macros | clean | clean | run 16 | met |
| Utilization, cells and macros | 52 ± 2% | 52.1% (cells 1,234,405 µm²) | run 16, `placement` | met |
| Power and static drop | drop at most 3% | 61.8 mW on the workload (1.0: 78.1 mW), static drop 0.044% | run 16, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 16, `drc` | met |

The mutant score is that of one draw. The check sets aside and redraws
mutants that change only idle SRAM pins or scan mode (22 in run 14), and a
proof that does not finish in time counts as a survivor, so the score can
move between runs of the same RTL and bench. Each figure is given with its
run against the bar.

The base at the ECO's margins (`make eco-figures`, a measurement and not a
sign-off): run 16, 493 pins over 0.6 ns at the slow corner (worst 0.817 ns,
no clock pin among them) and one hold endpoint failing at 60 ps at the fast
corner (-0.018 ns); run 14, 541 pins (worst 0.873 ns) and one hold endpoint
(-0.004 ns); runs 10 and 13, 503 pins (worst 0.761 ns) and no hold endpoint
failing.

ECO revision targets on release 1.0's base (run 13 at `c61d6c7`, whose ECO
database equals run 12's, the ECO of `f303005` on run 10's base; every figure
is the same in both runs). On run 14's base the ECO stage (run 15, a test in
the working tree) met setup and hold at 60 ps at every corner (func +0.301 /
+1.603 / +2.235 ns and +0.136 / +0.124 / +0.062 ns) but left
`sram_clock_leaf_5/A` at 0.649 ns against 0.6 ns, so it is not signed off:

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
with flow runs, and again from a clean clone of `0e09f36` in 15 min 34 s
(run 14, beside the flow). It runs the vectors check, the sign-off command's lock,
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

A checkout of `c61d6c7` was built again to GDS on another machine in run 14,
at 6 threads, and gave the same final database as runs 10 and 13 (SHA-256
`9fe92693…`), so release 1.0 stays buildable from its commit.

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
