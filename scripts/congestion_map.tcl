# Congestion map of the globally routed design

source [file join [file dirname [info script]] .. flow setup.tcl]
read_libraries
read_db $flow_dir/12_groute.odb

# Route globally again with the stage's layers and adjustments, since the database keeps no usage
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $flow_dir/reports/congestion_map.rpt

# Write each tile's usage. The heat map gets its data only when a picture shows it.
save_image -resolution 4 -display_option {{Heat Maps/Routing Congestion} true} $flow_dir/reports/congestion_gui.png
gui::dump_heatmap Routing $flow_dir/reports/congestion.csv
