# Placement repair and legalization

source [file join [file dirname [info script]] setup.tcl]
stage_begin place
load_checkpoint $flow_dir/7_global.odb

# Free the pilot channel's spacers for the repair
set spacers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match channel_spacer_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr spacers
    }
}
puts "place: $spacers channel spacers removed"
estimate_parasitics -placement

step "electrical repair"

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement

step "setup repair"

# Repair setup
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
estimate_parasitics -placement

# Take out chains of rebuffer cells and repair again without buffering.
# repair_timing strings such chains along paths it cannot mend, and here a chain of 14 once cost
# the worst path 1.5 ns.
set chained {}
foreach inst [get_cells -quiet rebuffer*] {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {($driver ne "" && [string match rebuffer* [get_name [get_cells -of_objects $driver]]]) ||
        ([llength $loads] == 1 && [string match rebuffer* [get_name [get_cells -of_objects $loads]]])} {
        lappend chained [get_name $inst]
    }
}
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70 -skip_buffering
    estimate_parasitics -placement
}

step "legalization"

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new cells' supplies
global_connect
check_supplies
check_macros

# Check the constraints on the repaired netlist
if {![check_constraints]} {
    fail "check_setup found unconstrained or unclocked logic after repair"
}
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $flow_dir/8_place.odb
write_def $flow_dir/8_place.def
stage_end
