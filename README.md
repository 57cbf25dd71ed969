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

LAYOUT_PICTURE

## Status

STATUS_TABLE

## Use

| Command | What it does |
|---|---|
| `make test` | the test command of this repository, run by CI (`.ci/run`) |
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
SG13G2 kit under `$PDK_ROOT`. Only `SIGNOFF PASS` from `signoff` means signed
off.
