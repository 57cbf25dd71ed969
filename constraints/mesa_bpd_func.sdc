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

# Scan ports, idle in this mode
set_input_delay {*}$core_outside -max 2.9 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_mode}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set tref_outside [at_mean_arrival clk_tref]

# Bound the scan data ports by one core period, since the specification's limits give them no budget and they are idle here
set_max_delay 7.35 -ignore_clock_latency -from $scan_inputs
# Skip hold on the scan inputs, since they are idle in this mode
set_false_path -hold -from $scan_inputs
# Bound the scan outputs by one core period, for the same reason
set_max_delay 7.35 -ignore_clock_latency -to $scan_outputs
# Skip hold on the scan outputs, since nothing samples them in this mode
set_false_path -hold -to $scan_outputs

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
