# Filler cells and detailed routing

source [file join [file dirname [info script]] setup.tcl]
stage_begin droute
set ::clock_tree_built 1
load_checkpoint $flow_dir/12_groute.odb

# Fill the rows before routing, with plain fillers only because the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

step "detailed route"

# Route on Metal1 to Metal5 under the grid's TopMetal1, as set_routing_layers gives
detailed_route -output_drc $flow_dir/reports/13_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "droute: $violations violations after detailed routing"

step "antenna check"

# Check antennas on the routed wires
set antenna_nets [check_antennas -report_file $flow_dir/reports/13_antenna.rpt]
puts "droute: $antenna_nets nets with antenna violations"

# Keep a routed database with violations too, so that sign-off lists them
write_db $flow_dir/13_route.odb
stage_end
