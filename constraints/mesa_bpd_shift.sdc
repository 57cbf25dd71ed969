# Mesa-BPD scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, both driven by the tester at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_tref -period 40.0 [get_ports clk_tref]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Hold scan_mode high, so the resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Derates and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 0.9 [current_design]
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rpt_*]

# Functional ports and resets, held by the tester while it shifts
set held_inputs [get_ports {in_* rpt_ready rst_core_n rst_tref_n}]
set held_outputs [get_ports {rpt_data* rpt_valid}]
set shift_bound 40.0

# Bound the held inputs by one shift period, since the tester changes them only between shifts
set_max_delay $shift_bound -ignore_clock_latency -from $held_inputs
# Skip hold on the held inputs, since they stay still around every shift edge
set_false_path -hold -from $held_inputs
# Bound the functional outputs by one shift period, since the tester ignores them while it shifts
set_max_delay $shift_bound -ignore_clock_latency -to $held_outputs
# Skip hold on the functional outputs, since the tester does not sample them while it shifts
set_false_path -hold -to $held_outputs

# Scan chains 0 to 6 on clk_core and chain 7 on clk_tref
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set tester_bound 20.0

# Bound scan_in by half a shift period, since the specification's limits give the scan ports no budget and the tester drives them half a period from the capturing edge
set_max_delay $tester_bound -ignore_clock_latency -from $scan_inputs
# Skip hold on scan_in, since the tester holds it for half a period after the capturing edge
set_false_path -hold -from $scan_inputs
# Bound scan_out by half a shift period, since the tester strobes it half a period after the launching edge
set_max_delay $tester_bound -ignore_clock_latency -to $scan_outputs
# Skip hold on scan_out, since the tester strobes it before the next launching edge
set_false_path -hold -to $scan_outputs

# Station time crossing
set sync_inputs [get_pins *sync*/D]

# Bound the station time count into the synchronizers' first stage by one shift period, since the two clocks are not related
set_max_delay $shift_bound -ignore_clock_latency -from [get_clocks clk_tref] -to $sync_inputs
# Skip hold on the station time crossing, since the synchronizer resolves it
set_false_path -hold -from [get_clocks clk_tref] -to $sync_inputs
