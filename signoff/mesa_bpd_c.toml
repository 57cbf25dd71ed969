include = "signoff/mesa_bpd_c.limits.toml"
design = "design_c.json"
patience = 3

# Stepping C's resynthesised RTL is the reference, so equivalence proves the patched layout against the new function
[files]
synth = "build/c/synth/1_synth.v"
odb = "build/flow/16_c.odb"
gds = "build/flow/16_c.gds"

# DRC with the kit's main rules, as at a release of a block over 10,000 cells
[decks]
extra_rules = false

# Stepping B's routed database is the start of the metal-only change
[frozen]
start = "build/flow/15_eco.odb"

# Modes at stepping B's margins
[[mode]]
name = "func"
sdc = ["constraints/eco/mesa_bpd_func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco/mesa_bpd_shift_eco.sdc"]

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
reason = "asynchronous resets, asserted at once and released through reset synchronizers"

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

# Faults of the new flag that the drawn mutants seldom reach
[[fault]]
patch = "tests/faults/c_window_late.patch"
build = "make stepc-src"
fails = "bench"

[[fault]]
patch = "tests/faults/c_window_early.patch"
build = "make stepc-src"
fails = "bench"

[[fault]]
patch = "tests/faults/c_clear_wins.patch"
build = "make stepc-src"
fails = "bench"

[[fault]]
name = "c_flag_reset_tied"
patch = "tests/faults/c_flag_reset_tied.patch"
build = "make stepc-connect-only"
command = "make xcheck-c XCHECK_C_NETLIST=build/flow/16_c_connect.v"
says = "XCHECK FAIL"
needs = ["build/flow/15_eco.odb", "build/flow/16_c_connect.v"]
