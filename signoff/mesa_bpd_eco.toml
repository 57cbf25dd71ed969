include = "signoff/mesa_bpd_eco.limits.toml"
design = "design.json"
patience = 3

# The base's final netlist is the reference, so equivalence proves the ECO netlist against it
[files]
synth = "build/flow/14_final.v"
odb = "build/flow/15_eco.odb"
gds = "build/flow/15_eco.gds"

# DRC with the kit's main rules, as at a release of a block over 10,000 cells
[decks]
extra_rules = false

# What the ECO may not change
[frozen]
start = "build/flow/14_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Modes at the ECO's margins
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
