# Antenna repair on the routed wires

source [file join [file dirname [info script]] setup.tcl]
stage_begin antenna
set ::clock_tree_built 1
load_checkpoint $flow_dir/13_repair.odb

# Repair and route again until the checker is clean, three rounds at most.
# Diodes need free sites, so the fillers come out first and go back after.
remove_fillers
set round 0
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_0.rpt]
while {$violations > 0 && $round < 3} {
    incr round
    step "round $round, $violations nets"
    repair_antennas -iterations 5 -ratio_margin 10
    detailed_route -output_drc $flow_dir/reports/13_antenna_drc_$round.rpt -verbose 1
    set violations [check_antennas -report_file $flow_dir/reports/13_antenna_$round.rpt]
}
puts "antenna: $violations nets with antenna violations after $round rounds"
puts "antenna: [detailed_route_num_drvs] routing violations"

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $flow_dir/13_antenna.odb
stage_end
