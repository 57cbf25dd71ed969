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

# Tester budget for the scan ports, a quarter of the shift period each way
set tester_delay 10.0
set core_outside [at_mean_arrival clk_core]
set tref_outside [at_mean_arrival clk_tref]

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
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $tester_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $tester_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$tref_outside -max $tester_delay [get_ports {scan_in[7]}]
set_input_delay {*}$tref_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$tref_outside -max $tester_delay [get_ports {scan_out[7]}]
set_output_delay {*}$tref_outside -min 0.0 [get_ports {scan_out[7]}]
