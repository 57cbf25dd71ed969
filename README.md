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

The routed block of run 09: SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

**The block is not signed off, and neither revision is released.** No
`make signoff` from a clean checkout has yet given `SIGNOFF PASS`. The open
items stand in `signoff/pending` with their figures.

- Base revision, run 09 (clean clone of `6cf28ab`, one `make signoff` at 8
  threads with no pull): SIGNOFF FAIL on setup in the functional mode at the
  slow corner (-0.383 ns, 28 endpoints) and on the slew and load at pilot 0's
  and pilot 2's pins. It has no antenna violation, no open net, a clean LVS,
  0 DRC markers and hold met in both modes at every corner. The antenna
  stage took 21 nets to 0 in one round. See `runs/09_clean_base.rst`.
- Run 08 (clean clone of `42a01ec`, antenna stage of `5ea0e64`) repaired to
  0.6 ns from placement on for the ECO; that crowded the input strip and the
  routed repair failed, so it was taken out again (`runs/08_antennas_at_cause.rst`).
- ECO revision: the stage (`flow/eco.tcl`), its sign-off configuration
  (`signoff/mesa_bpd_eco.toml`), and its own frozen and budget checks are
  written and were tried on run 07's base. No ECO revision has been built
  from a clean checkout or signed off.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets (run 09 at `6cf28ab` unless named):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 12 of 12 and 1 of 1 pass | run 09, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 09 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 09 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% | run 07, `coverage` (passed again in run 09) | met |
| Mutants, all modules | 26 of 30 (85%) | 86.7% | run 09, `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 80% | run 09, `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 09, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 09 | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,778 µm²) | floorplan | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops; utilization 53.7% in the 50 to 54% band | run 09, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 70.3 ps worst clock-pin slew at typical, skew 0.533 ns, insertion 2.07 ns at the slow corner | run 09, `clocks` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 09, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist (862 cycles, both resets alone) | run 09, `make xcheck` | met |
| SRAM clock lead | about 0.8 ns at the slow corner on the tree estimate | 0.762 ns on the tree estimate; 0.318 to 0.614 ns routed, with read setup +0.211 ns and write setup +0.630 ns | run 09, `make clock-final` (script of `8e01f31`) | met as the plan now states it |
| Hold-buffer share | under 8% of cell area | 0.66% (524 hold cells) | run 09, `make clock-final` | met |
| Setup, every mode and corner, extracted | no negative slack | -0.383 ns (func, slow), 28 endpoints; typ +1.582, fast +2.213 ns; shift +18.23 ns | run 09, `slack` | open |
| Hold, every mode and corner, extracted | no negative slack | +0.019 ns (func and shift, slow); func fast +0.040 ns | run 09, `slack` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 09, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | 69 pins up to 2.052 ns at pilot 0's and 2's inputs, 13 pins up to 164.4 fF at pilot 0's outputs | run 09, `electrical` | open |
| Routing and LVS | no open, no short | no open net, LVS clean | run 09, `routing`, `lvs` | met |
| Antennas | the kit's rule | 0 nets (21 to 0 in the antenna stage's one round) | run 09, `antenna` | met |
| Grid, placement, macros | clean | clean | run 09 | met |
| Utilization, cells and macros | 52 ± 2% | 53.7% (cells 1,295,863 µm², macros 728,723 µm², core 3,768,683 µm²) | run 09, `placement` | met |
| Power and static drop | drop at most 3% | 78.7 mW on the workload, static drop 0.059% | run 09, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 09, `drc` | met |

ECO revision targets: not measured on a built revision. The trial of the
ECO stage on run 07's base (60 ps hold, 0.6 ns transition) repaired to +0.050
ns of setup and +0.030 ns of hold at the fast corner in the stage's own
timing, with 1,115 new, resized or moved cells; it is a trial, not a
sign-off.

CI (`.ci/run`, empty HOME) passed at commit `f24eb07` in 17 min 24 s with
OpenROAD at 4 threads and the sign-off command at 4 jobs, on a machine shared
with a flow run. It runs the vectors check, the sign-off command's lock,
design, bench, coverage and mutant checks, the flow through global placement,
the early sign-off run and the floorplan check on `7_global.odb`. The early
run's exception match on the unstitched database is a `tool:` row in
`signoff/pending`; scan chains are held to their targets only by
`make check-floorplan` on `9_stitch.odb` and `make check-final`.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench, coverage and mutants, the flow through global placement, the early sign-off run and the floorplan check on the globally placed design |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, the project's own checks on the final layout (floorplan and scan chains, scan flush, four-state reset check, clock report, ECO figures, pictures), then the ECO revision and its checks (`make signoff-eco`) and the hand-off views (`make views`) |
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

Not released. `signoff run --release` has not been run, because neither
revision has passed.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, KLayout's Python module, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
