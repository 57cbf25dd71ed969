# Scratch configuration: the routed base timed at the ECO's 60 ps hold uncertainty and 0.6 ns
# transition limit, to size the ECO. Run it with --only timing; it is not the block's sign-off.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

design = "design.json"
name = "mesa_bpd_eco_figures"
patience = 3

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.35
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = "clk_tref"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.06, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.22]

# Sample stream
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# Report stream
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20
against = "mean"

# Every other port, and every port in shift
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/14_final.odb"
gds = "build/flow/14_final.gds"

# Modes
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
