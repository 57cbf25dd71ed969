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

![Placed layout, run 02](doc/layout_placed.png)

The placed block (run 02): the SRAM rows on the west side, the lane channel
between the bank rows, logic in the east. Power straps are hidden.

## Status

The block is not signed off. Figures come from commit `87e798e` (run 02, a clean
clone at 8 threads) unless the table says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Testbench, twelve runs | all pass | 12 of 12 pass, 7.8 s | `make sim`, `signoff --only bench` | met |
| Longest block | at most 4,352 cycles | 4,129 cycles (`bench_max_block_cycles`) | bench | met |
| Report latency | at most 8,704 cycles | 8,524 cycles (`bench_max_report_latency_cycles`) | bench | met |
| Mutants, all modules | 26 of 30 | 25 of 30 | run 03 | open, in `signoff/pending` |
| Mutants, control logic | 14 of 20 | 17 of 20 | run 03 | met |
| Cells at first synthesis | about 32,000 (estimate) | 52,633 without ABC buffers, `LANES` = 2 | run 01 | over the estimate, under the 64,000 ceiling |
| Placed setup WNS, slow corner | within 5% of 7.35 ns (-0.37 ns) | -0.055 ns, TNS -0.33 ns (`6cebda6`) | run 04 | met |
| Utilization, cells and macros | 52% at sign-off | 50.0% placed, before the tree | run 02 | on plan |
| Outline | about 1.6:1 | 2,475.84 x 1,557.36 µm die, 1.60:1 core | run 02 | met |
| Floorplan check | rows, orientations, keep-outs, pins, layers | all targets met | `make check-floorplan`, run 02 | met |
| Early sign-off (sdc, constrained, exceptions) | pass | PARTIAL, all run checks pass | `make early`, run 02 | met |
| Clock tree, routing, GDS, full sign-off | pass | not run yet | | open |

Scan chains are replaced but not stitched, so `scan_out` is tied low.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`): vectors, sign-off lock, design, bench and mutants, the flow through placement, the early sign-off run and the floorplan check |
| `make sim` | the twelve testbench runs under Verilator, outside the sign-off command |
| `make vectors` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis through detailed placement under `build/flow/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Python 3 with NumPy, and the IHP
SG13G2 kit under `$PDK_ROOT`. The report stage's small picture uses
ImageMagick (`magick`). Only `SIGNOFF PASS` from `signoff` means signed off.
