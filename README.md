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

**Release 1.1 is run 16, commit `6b78a19`,** the block's power recovery:
signed off at both levels (`SIGNOFF PASS mesa_bpd` and `SIGNOFF PASS
mesa_bpd_eco`, also with `--release`) from one clean `make signoff`, at
61.8 mW on the workload against release 1.0's 78.1 mW, with every target of
1.0 met at both levels (`runs/16_release.rst` and the release section). Run
14 sized the register clock tree to the specification's 150 ps clock-pin
slew (`runs/14_clock_power.rst`); run 15's release attempt stopped on the
ECO's slew at one net of the SRAM clock branch, which the tree stage now
builds at a fanout of 3 (`runs/15_release_attempt.rst`).

**Release 1.0 is run 13, commit `c61d6c7`,** and stays buildable from its
commit (`runs/13_release.rst`).

**Release 1.2 is in progress and not signed off.** It adds spare cells to
the base for metal-only changes (82 clusters of a scan flip-flop and eight
gates with their tie cells, 1.06% of the instances and 1.16% of the cell
area, every flip-flop within 200 µm of a cluster; `doc/plan.rst`, section
Spare cells), makes the routed repair pick the port delays' reference pin on
its extraction, balances the register clock tree at the tree stage, and
makes global route repeat. Run 17a built the base with the spare cells and
the repair's fix (`runs/17a_spare_cells.rst`): every design check of the
sign-off command passed, and `record` failed only because the figures moved
from 1.1's recorded row (power 63.2 mW, +2.1%). Its hand-off timing reports
on the kit's Liberty have no failing endpoint (functional hold at the fast
corner +0.050 ns, against 1.1's -0.022 ns). The tree balancing was tried on
run 17a's spares as run 17b (`runs/17b_tree_balance.rst`): routed, the
register skew at the slow corner is 0.737 ns against 0.771 ns without it, so
the 0.5 ns aim is not met. Release 1.2 needs one clean `make signoff` of
the final commit, which has not been run.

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
  incremental route of the whole block (run 16: two rounds, 26 min). In
  release 1.1 the fast corner's hold margin on the input path `in_i1[3]` to
  `u_input.word[15]_reg` was +0.002 ns at sign-off and -0.022 ns in the
  base's hand-off report on the kit's Liberty, because the routed repair
  picked the port delays' reference pin before reading its extraction; the
  repair now reads it after, and run 17a meets it at +0.068 ns (sign-off)
  and +0.050 ns (kit's Liberty). The two Liberty sets differ only in the kit's
  input capacitance ranges, which account for the whole difference on that
  path (`doc/integration.rst`). The 2,974 flops on no clock gate take the
  clock every cycle, and only an RTL change would gate them. Global route
  did not repeat exactly (run 15 against run 14): it sorted a net's slow
  clock pins by database handle, whose heap address changes between runs;
  they are now sorted by name, and two runs of the stage at 8 threads give
  the same bytes. In run 16 one register tree net took a 0.7 mm detour
  around the bank 2 and ring 0 column, because the tree builder put its
  driver and its leaves on either side of it; the cause is traced and not
  yet fixed. In run 17a the SRAM write setup margin is +0.185 ns (run 16:
  +1.110 ns), after the routed repair put two hold cells on ring 0's
  `A_DIN[13]` path. The spare mix has single-drive gates, which drive about
  200 µm of new wire within the ECO's 0.6 ns except the `o21ai_1`, and one
  flip-flop a cluster, so a 4-bit register takes flops up to 460 to 700 µm
  apart in the pairing and input units (`doc/design_review.rst`, rows 33
  and 37). The views' written SDC names one reference pin, picked with all
  three corners loaded, for the timing models of every corner.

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

ECO revision targets, release 1.1 (run 16 at `6b78a19`, the ECO stage on
run 16's base; 1.0's ECO figures, runs 12 and 13, are in
`runs/13_release.rst` and beside them in `runs/16_release.rst`):

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup, every mode and corner, extracted | no negative slack | func +0.287 / +1.585 / +2.209 ns (slow / typ / fast); shift +17.85 / +18.63 / +19.07 ns | run 16, `slack` | met |
| Hold at 60 ps, every mode and corner | no negative slack | func +0.218 / +0.126 / +0.057 ns; shift +0.218 / +0.126 / +0.057 ns | run 16, `slack` | met |
| Slew and load | 0.6 ns and Liberty's | no pin over (worst 0.538 ns, slow) | run 16, `electrical` | met |
| Frozen logic, ports, pins, order, outline, clock tree | unchanged | pass (794 added, 443 resized, 223 moved, 3,565 nets rerouted) | run 16, `frozen` | met |
| Macros and flops | place, orientation and master of the base | pass | run 16, `scripts/eco_frozen.tcl` | met |
| Instances added | at most 3% | 806 (1.162% of 69,378), 165 hold buffers and 12 diodes among them | run 16, `scripts/eco_budget.tcl` | met |
| Instances moved | at most 3% | 223 (0.321%) | run 16, `scripts/eco_budget.tcl` | met |
| Hold-buffer share | under 8% of cell area | 1.278% (976 cells, the base's included) | run 16, `scripts/eco_budget.tcl` | met |
| Equivalence with the base's final netlist | pass | pass | run 16, `equiv` | met |
| Antennas, routing, LVS, DRC | clean | 0 antenna nets, no open, LVS clean, 0 DRC markers (main rules) | run 16 | met |
| Utilization | 52 ± 2% (base's band) | 52.4% (1.0's ECO: 54.1%) | run 16, `placement` | met |
| Power and static drop | drop at most 3% | 62.0 mW, 0.044% | run 16, `power`, `ir` | met |

CI (`.ci/run`, empty HOME) passed at commit `085cb97` in 14 min 17 s with
OpenROAD at 4 threads and the sign-off command at 4 jobs, on a machine shared
with flow runs, again from a clean clone of `0e09f36` in 15 min 34 s
(run 14, beside the flow), and from a clean clone of `97e4c12` with an empty
HOME in 15 min 27 s (run 16, after the release, 5 of 5 test steps). It runs the vectors check, the sign-off command's lock,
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
| `make place`, `make stitch`, `make spares`, `make cts`, `make groute`, `make route`, `make repair`, `make antenna`, `make gds` | the flow up to that stage; each stage restarts only when the content of its inputs changed |
| `make eco`, `make signoff-eco` | the ECO stage on the base's routed database, then its GDS, its sign-off run (`signoff/mesa_bpd_eco.toml`) and its frozen and budget checks |
| `make views` | hand-off views of both revisions under `build/views/`: GDS, database, netlist, SPEF and Liberty for each corner, SDC for each mode, abstract LEF, timing reports |
| `make check-floorplan`, `make check-final` | hold the stitched and the final design to the floorplan and scan targets, and the final design to the spare plan (`make check-spare-faults`, which `check-final` runs, requires that check to fail on six planted faults) |
| `make clock-report`, `make clock-final` | insertion delay, skew by branch, SRAM lead, SRAM read and write setup, clock slew, hold-buffer share and SRAM input hold, one corner per session |
| `make scan-flush`, `make xcheck` | the scan shift simulation at 25 MHz and the four-state check after reset (Icarus) |
| `make early` | `signoff run --early` on the globally placed database |

`build/` may be a link to a folder on a larger disk. Every result is rebuilt
from the committed files.

## Release

Release 1.1 is commit `6b78a19`, run 16 (`runs/16_release.rst`): release
1.0's function, outline, targets and revisions at 61.8 mW on the workload
(base) and 62.0 mW (ECO revision), against 78.1 and 78.3 mW. From a clean
clone of that commit:

    make signoff SIGNOFF_RECORD=--record THREADS=8
    signoff run signoff/mesa_bpd.toml --release -j 6 --out <folder>
    signoff run signoff/mesa_bpd_eco.toml --release -j 6 --out <folder>

| Level | `make signoff` | `--release` |
|---|---|---|
| `mesa_bpd` (base) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `mesa_bpd_eco` (ECO revision) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

The invocation took 5 h 42 min at 8 threads: the base to GDS in
2 h 54 min, the ECO stage in 66 min. The base's `--release` took 31 min and
the ECO's 30 min. Each `--release` ran once the invocation's `--record`
had written that level's rows of `runs/signoff.csv`, so that `record`
compares the run with its own figures; the base's ran beside the
invocation's checks, views and ECO stage. `signoff/pending` holds one row,
the early run's `tool:` row, which covers only `signoff run --early` and did
not bar either release. The clone was fast-forwarded from `c5368a8` to
`6b78a19` during placement; that commit only removed the pending row of the
ECO's slew, which the new SRAM branch left with nothing to cover (a pending
row under which nothing fails fails its check).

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
