# Final database, DEF, netlist and picture

source [file join [file dirname [info script]] setup.tcl]
stage_begin final
read_libraries
read_db $flow_dir/13_close.odb

# Check the routed database before writing it out
global_connect
check_supplies
check_macros
check_placement -verbose

# Stop on a net that has the name of an instance, which Verilog readers reject
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        fail "net [$net getName] has the name of an instance"
    }
}

# Write the views that sign-off and the stream read
write_db $flow_dir/14_final.odb
write_def $flow_dir/14_final.def
write_verilog $flow_dir/14_final.v

# Save a picture of the routed block
save_image -resolution 1.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/reports/14_routed.png
stage_end
