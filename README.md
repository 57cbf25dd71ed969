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

The routed block (run 06): SRAM rows on the west side, the lane channel
between the bank rows, detection and pairing logic in the east. Power straps
are hidden. The global-route congestion map is `doc/congestion_groute.png`.

## Status

The block is not signed off. The layout of run 06 was built by `make gds` in
a clean clone at 8 threads; its stage stamps match the flow of commit
`7b5117f`, and the whole sign-off ran with the configuration of commit
`9ffabbb`. The open items are listed with their figures in `signoff/pending`.

RTL freeze: the RTL is frozen at commit `73732c6`, its last change. Later RTL
changes need a reason from a report, a review or a failing test. Coverage and
both mutant bars are met on that RTL with the tests of commit `6de5b46`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs and the scan-reset bench | all pass | 12 of 12 and 1 of 1 pass | run 06, `bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | run 06 | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | run 06 | met |
| Coverage, lines and branches | 90% | 99.9% and 99.8% | run 06 | met |
| Mutants, all modules | 26 of 30 (85%) | 25 of 30 | run 06 | open, in `signoff/pending` |
| Mutants, control logic | 14 of 20 (70%) | 16 of 20 | run 06 | met |
| Gate simulation, synthesis and final netlists | all runs pass | 24 of 24 runs pass | run 06 | met (the run's one failure was a stale pending row, since removed) |
| Equivalence, RTL match, structure, crossings | pass | pass | run 06 | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Placed setup WNS, slow corner | within 5% of 7.35 ns | -0.055 ns, TNS -0.33 ns | runs 04, 06 | met |
| Scan chains | 7 on `clk_core`, 1 on `clk_tref`, balanced | 1,277 to 1,278 flops and 65 flops; flush passes at 25 MHz | run 06, `make scan-flush` | met |
| Four-state check after reset | no control output unknown | no unknown output on the RTL or the final netlist (862 cycles, both resets alone) | `make xcheck` | met |
| Clock tree | 150 ps typical slew at every clock pin, fanout 8 | 69.7 ps worst clock-pin slew at typical, skew 0.594 ns, insertion 2.10 ns at the slow corner | run 06, `clocks` | met |
| SRAM clock lead | about 0.8 ns at the slow corner | 0.625 ns mean at the slow corner (0.392 to 0.727 ns) with extracted parasitics | run 06, `make clock-final` | short of 0.8 ns by 0.18 ns |
| Hold-buffer share | under 8% of cell area | 0.37% (287 hold cells) | run 06, `make clock-final` | met |
| Setup, slow corner, extracted | no negative slack | -0.516 ns, 21 endpoints, TNS -4.18 ns | run 06, `slack` | open |
| Hold, func, slow and fast | no negative slack | -0.097 ns (2 endpoints) and -0.008 ns (4) | run 06, `slack` | open |
| Hold, shift | no negative slack | -1.029 ns on the station time crossing | run 06, `slack` | open |
| Slew and load | 0.9 ns and Liberty's loads | 157 pins up to 1.462 ns; 14 SRAM outputs up to 108 fF | run 06, `electrical` | open |
| Port budgets | the specification's | scan ports have none in the locked limits | run 06, `sdc` | open |
| Routing, antennas, grid, placement, macros | clean | 0 violations after 5 iterations, 0 antenna nets after one repair round | run 06 | met |
| Utilization, cells and macros | 52% | 53.1% (cells 1,273,642 µm², macros 728,723 µm², core 3,768,683 µm²) | run 06, `placement` | 1.1 points over the plan |
| Power and static drop | drop at most 3% | 78.2 mW on the workload, static drop 0.06% (ideal supplies at the TopMetal1 pins) | run 06, `power`, `ir` | met |
| DRC, main rules | no marker | 0 markers (the extra rules were not run) | run 06, `drc` | met |
| LVS | clean | 12 of 12 items clean, SRAMs as the kit's black boxes | run 06, `lvs` | met |
| ECO figures at 60 ps hold and 0.6 ns slew | counted | 1,774 slew pins at slow, 5 and 20 hold endpoints at slow and fast; a repair adds about 85 hold cells | run 06, `make eco-figures` | recorded |

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench and mutants, the flow through placement and scan stitching, the early sign-off run and the floorplan and scan check |
| `make signoff` | synthesis through GDS under `build/flow/`, the whole sign-off run, then the project's own checks on the final layout: floorplan and scan chains, scan flush, four-state reset check, clock report with extracted parasitics, and the ECO figures |
| `make sim` | the testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place`, `make stitch`, `make cts`, `make groute`, `make route`, `make repair`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed. `repair` extracts the routed block and repairs slew, load, setup and hold on it |
| `make check-floorplan` | holds the stitched design to the floorplan and scan targets |
| `make clock-report` | insertion delay, skew, SRAM lead, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the placed and stitched database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, KLayout's Python module, Verilator, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit under `$PDK_ROOT`. The
report stage's small picture uses ImageMagick (`magick`). Only `SIGNOFF PASS`
from `signoff` means signed off.
