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

**Both revisions are signed off, but not from one invocation, and nothing is
released.** The base gave `SIGNOFF PASS mesa_bpd` in run 10 and the ECO
revision `SIGNOFF PASS mesa_bpd_eco` in run 12, on run 10's base, run
outside run 10's `make signoff`. `signoff run --release` was not run.

- Base revision, run 10: a clean clone of `4d5558b` in one
  `make signoff SIGNOFF_RECORD=--record` at 8 threads, with one pull into the
  clone before its sign-off run started (`cd9234b`, which removes run 09's
  rows from `signoff/pending` and changes the ECO stage and documents only;
  no base stage or its inputs changed). 29 checks passed (frozen, rebuilt,
  levels, faults and record not applicable). Setup and hold are met in both
  modes at every corner, with no slew, load, antenna, DRC or LVS fault. The
  project's own checks on the same layout (floorplan and scan targets, scan
  flush, four-state check, clock report) pass, and the base views were
  built in the same invocation. See `runs/10_pilot_channel.rst`.
- ECO revision, run 12: `flow/eco.tcl` of `f303005` on copies of run 10's
  final files in a clean clone of `cd9234b` at 6 threads, then the ECO's
  sign-off run with `--record` and `make views-eco`. 29 checks passed (lock,
  rebuilt, levels, faults and record not applicable; the lock was not
  compared because the clone stood outside the project's folder tree). The
  own budget and frozen checks pass. Run 10's invocation was stopped as its
  own ECO stage began, so that the ECO did not run twice. See
  `runs/12_eco_on_run10.rst`.
- Run 09 (clean clone of `6cf28ab`) failed on setup (-0.383 ns) and on
  slew and load at pilot 0's and pilot 2's pins. Its causes (a full pilot
  channel, SRAM diodes legalized far from their pins, a routed repair that
  sized new cells without a wire estimate) are fixed in the flow of run 10.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets (run 10 at `4d5558b`, sign-off run with `cd9234b`'s
pending file, unless named):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 16 of 16 items pass | run 10, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 10 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 10 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% | run 10, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% | run 10, `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% | run 10, `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 10, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 10 | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,774 µm²) | run 10, `goals` | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops | run 10, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 68.3 ps worst clock-pin slew, skew 0.512 ns, insertion 2.06 ns | run 10, `clocks` | met |
| SRAM clock lead | about 0.8 ns at the slow corner, with read and write setup and SRAM input hold met | 0.440 to 0.794 ns routed (mean 0.680 ns), read setup +0.360 ns, write setup +1.014 ns | run 10, `make clock-final` | met |
| Hold-buffer share | under 8% of cell area | 0.86% | run 10, `make clock-final` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 10, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | run 10, `make xcheck` | met |
| Setup, every mode and corner, extracted | no negative slack | func +0.293 / +1.611 / +2.239 ns (slow / typ / fast); shift +17.90 / +18.66 / +19.10 ns | run 10, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | func +0.105 / +0.109 / +0.080 ns; shift +0.105 / +0.109 / +0.080 ns | run 10, `slack` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 10, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | no pin over | run 10, `electrical` | met |
| Routing and LVS | no open, no short | no open net, LVS clean | run 10, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (20 to 0 in the antenna stage's one round) | run 10, `antenna` | met |
| Grid, placement, macros | clean | clean | run 10 | met |
| Utilization, cells and macros | 52 ± 2% | 53.8% (cells 1,297,909 µm²) | run 10, `placement`, `make check-final` | met |
| Power and static drop | drop at most 3% | 78.1 mW on the workload, static drop 0.058% | run 10, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 10, `drc` | met |

The base at the ECO's margins (run 10, `make eco-figures`): 503 pins over
0.6 ns at the slow corner (worst 0.761 ns) and no hold endpoint failing at
60 ps at the slow or fast corner.

ECO revision targets (run 12, the ECO of `f303005` on run 10's base):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | no negative slack | func +0.354 / +1.615 / +2.242 ns (slow / typ / fast); shift +17.92 / +18.69 / +19.12 ns | run 12, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.099 / +0.099 / +0.073 ns; shift +0.099 / +0.099 / +0.073 ns | run 12, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over | run 12, `electrical` | met |
| Frozen logic, ports, pins, order, outline, clock tree | unchanged | pass (847 added, 462 resized, 242 moved, 3,817 nets rerouted) | run 12, `frozen` | met |
| Macros and flops | place, orientation and master of the base | pass | run 12, `scripts/eco_frozen.tcl` | met |
| Instances added | at most 3% | 857 (1.225% of 69,951) | run 12, `scripts/eco_budget.tcl` | met |
| Instances moved | at most 3% | 242 (0.346%) | run 12, `scripts/eco_budget.tcl` | met |
| Hold-buffer share | under 8% of cell area | 1.109% (890 cells, the base's included) | run 12, `scripts/eco_budget.tcl` | met |
| Equivalence with the base's final netlist | pass | pass | run 12, `equiv` | met |
| Antennas, routing, LVS, DRC | clean | 0 antenna nets, no open, LVS clean, 0 DRC markers | run 12 | met |
| Utilization | 52 ± 2% (base's band) | 54.1% | run 12, `placement` | 0.1 point over the base's band, which the ECO's limits do not bind |
| Power and static drop | drop at most 3% | 78.3 mW, 0.056% | run 12, `power`, `ir` | met |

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

Not released. Both levels pass, but the ECO revision was built outside the
base's `make signoff`, so the release's premise (one `make signoff` from a
clean checkout for both levels) is not met, and `signoff run --release` was
not run on either level.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, KLayout's Python module, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
