include = "signoff/mesa_bpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/14_final.odb"
gds = "build/flow/14_final.gds"

# DRC with the kit's main rules, as at a release of a block over 10,000 cells
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mesa_bpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mesa_bpd_shift.sdc"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after global placement"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_time.gray_count*"]
reason = "station time Gray count from the clk_tref domain, one bit changes per clk_tref edge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tref_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through reset synchronizers; no flop with an asynchronous reset drives a pilot SRAM pin and no flop reset by rst_tref_n feeds the station time register, which make check-reset-cones proves on the synthesized netlist"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tref_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in the shift mode, so the resets are held static by the tester"

# Reset bypass in scan mode
[[extra_bench]]
top = "mesa_bpd_scan_tb"
files = ["tb/mesa_bpd_scan_tb.sv"]
plusargs = ["+test=scan_reset"]

# Faults of the pilot_mixed flag and of the block-edge rules that the drawn mutants seldom reach
[[fault]]
patch = "tests/faults/flag_window_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_window_early.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flag_clear_wins.patch"
fails = "bench"

[[fault]]
name = "flag_no_reset"
patch = "tests/faults/flag_no_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
patch = "tests/faults/late_block_end_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gap_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_holds_read.patch"
fails = "bench"
