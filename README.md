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

The routed block of run 07: SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

**The block is not signed off, and neither revision is released.** No
`make signoff` from a clean checkout has yet given `SIGNOFF PASS`. The open
items stand in `signoff/pending` with their figures.

- Base revision: the last complete sign-off run is run 07 (clean clone of
  `f60d6fc`, resumed at `9a7c607`). Setup and hold passed in both modes at
  every corner; it failed on its antenna stage (28 antenna nets, 29 nets open
  at the stage's diodes, and the slew and load misses on those nets).
- Run 08 (clean clone of `42a01ec`, antenna stage of `5ea0e64`) rebuilt the
  antenna repair at its cause and took the antenna nets from 33 to 1 in one
  round with no open net, but its 0.6 ns slew repair from placement on
  crowded the input strip, the routed repair failed (setup -14.2 ns), and it
  stopped in the antenna stage by design. See `runs/08_antennas_at_cause.rst`.
- Run 09 (clean clone of `6cf28ab`, one `make signoff` at 8 threads) is the
  base with the antenna fixes and the 0.9 ns repair of run 07.
- ECO revision: the stage (`flow/eco.tcl`), its sign-off configuration
  (`signoff/mesa_bpd_eco.toml`), and its own frozen and budget checks are
  written, and tried on run 07's base. It has not been signed off.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

Base revision targets (run 07 unless named):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 12 of 12 and 1 of 1 pass | run 07, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 07 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 07 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% | run 07, `coverage` | met |
| Mutants, all modules | 26 of 30 (85%) | 26 of 30 (86.7%) | run 07, `mutants` | met |
| Mutants, control logic | 14 of 20 (70%) | 16 of 20 | run 07, `mutants` | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 07, `gatesim` | met |
| Equivalence, RTL match, structure, crossings | pass | pass | run 07 | met |
| Outline | at most 3,856,000 µm² | 2,475.84 x 1,557.36 µm (3,855,778 µm²) | floorplan | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops | run 07, `make check-final` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 71.4 ps worst clock-pin slew at typical, skew 0.529 ns, insertion 2.07 ns at the slow corner | run 07, `clocks` | met |
| Scan flush at 25 MHz, final netlist | every chain | 8 of 8 chains pass (Icarus) | run 07, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist | run 07, `make xcheck` | met |
| SRAM clock lead | about 0.8 ns at the slow corner on the tree estimate | 0.762 ns on the tree estimate; 0.31 to 0.62 ns routed, with read setup +0.265 ns and write setup +0.609 ns | run 07, `make clock-final` | met as the plan now states it |
| Hold-buffer share | under 8% of cell area | 0.66% (521 hold cells) | run 07, `make clock-final` | met |
| Setup, every mode and corner, extracted | no negative slack | +0.179 ns (func, slow) | run 07, `slack` | met |
| Hold, every mode and corner, extracted | no negative slack | +0.021 ns (func, fast); shift +0.079 ns | run 07, `slack` | met |
| Port budgets and exceptions | the specification's | scan ports bounded, every exception with a reason | run 07, `sdc`, `exceptions`, `constrained` | met |
| Slew and load | Liberty's and 0.9 ns | 32 pins at pilot 0's inputs up to 1.444 ns, 8 of its outputs up to 161.1 fF | run 07, `electrical` | open |
| Routing and LVS | no open, no short | 29 nets open at the antenna stage's diodes | run 07, `routing`, `lvs` | open |
| Antennas | the kit's rule | 28 nets over, worst ratio 295 (run 07); 1 net after run 08's antenna stage | runs 07 and 08 | open |
| Grid, placement, macros | clean | clean | run 07 | met |
| Utilization, cells and macros | 52 ± 2% | 53.7% (cells 1,295,420 µm², macros 728,723 µm², core 3,768,683 µm²) | run 07, `placement` | met |
| Power and static drop | drop at most 3% | 78.7 mW on the workload, static drop 0.07% | run 07, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 07, `drc` | met |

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
