# Congestion map of the stitched placement

source [file join [file dirname [info script]] setup.tcl]
stage_begin congestion
load_checkpoint $flow_dir/9_stitch.odb

# Route globally as the routing stage does, and keep only the map
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $flow_dir/reports/9_congestion.rpt

# Write each GCell's usage. The heat map gets its data only when a picture shows it.
save_image -resolution 4 -display_option {{Heat Maps/Routing Congestion} true} $flow_dir/reports/9_congestion.png
gui::dump_heatmap Routing $flow_dir/reports/9_congestion.csv
if {![file exists $flow_dir/reports/9_congestion.csv] || [file size $flow_dir/reports/9_congestion.csv] == 0} {
    fail "no congestion map written"
}
stage_end
