# Mesa-BPD functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 7.35 [get_ports clk_core]
create_clock -name clk_tref -period 100.0 [get_ports clk_tref]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, because the functional mode never shifts
set_case_analysis 0 [get_ports scan_en]
# Hold scan_mode low, because the reset synchronizers are bypassed only in test
set_case_analysis 0 [get_ports scan_mode]

# Derates and design rules
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 0.9 [current_design]
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports rpt_*]

# Sample stream
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2.9 [get_ports in_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports in_*]

# Report stream
set_output_delay {*}$core_outside -max 3.7 [get_ports {rpt_data* rpt_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_data* rpt_valid}]
set_input_delay {*}$core_outside -max 3.7 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# Scan ports, idle in this mode. Chains 0 to 6 shift on clk_core and chain 7 on clk_tref.
set tref_outside [at_mean_arrival clk_tref]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 2.9 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max 2.9 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.7 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$tref_outside -max 2.9 [get_ports {scan_in[7]}]
set_input_delay {*}$tref_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$tref_outside -max 3.7 [get_ports {scan_out[7]}]
set_output_delay {*}$tref_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
set_input_delay {*}$core_outside 0.0 [get_ports rst_core_n]
set_input_delay {*}$tref_outside 0.0 [get_ports rst_tref_n]

# Crossings into clk_core are bounded by one core period of data path
set crossing_bound 7.35
set sync_inputs [get_pins *sync*/D]

# Time the station time count into the synchronizers' first stage as a bounded crossing, since clk_tref is asynchronous
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_tref] -to $sync_inputs
# Skip hold on the station time crossing, since the synchronizer resolves it
set_false_path -hold -from [get_clocks clk_tref] -to $sync_inputs
# Bound the core reset, which is asserted asynchronously and released through its own synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_core_n]
# Skip hold on the core reset, since its release is synchronized
set_false_path -hold -from [get_ports rst_core_n]
# Bound the station time reset, which is asserted asynchronously and released through its own synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_tref_n]
# Skip hold on the station time reset, since its release is synchronized
set_false_path -hold -from [get_ports rst_tref_n]
