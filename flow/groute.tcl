# Global routing

source [file join [file dirname [info script]] setup.tcl]
stage_begin groute
set ::clock_tree_built 1
load_checkpoint $flow_dir/11_cts.odb

# Bound scan_en and scan_mode by one shift period, as after the tree
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]

# Route the clock nets on Metal4 and Metal5, the layers that the tree was built for. On Metal2 and
# Metal3 some 450 um branches had 1.56 ns edges at the leaf buffers.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set block [ord::get_db_block]

# The SRAM inputs got their diodes before global placement. A gate that an SRAM drives is an ordinary
# cell input, which the antenna repair below sees like any other.

estimate_parasitics -placement

# Drive clock pins with a slow edge from a buffer beside them. A few sinks hang on upper tree
# nets far from their other loads, which left edges of 0.3 ns at every corner.
set clock_buffers 0
set slow_sinks {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */CLK]] {
    if {[get_property $pin slew_max_rise] > 0.13} {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_sinks [[$iterm getNet] getName] [list [get_full_name $pin] $iterm]
    }
}
foreach name [dict keys $slow_sinks] {
    # Sort the sinks by pin name. A handle holds the pin's heap address, which changes from run to
    # run, and sorted by handle the sinks joined the new net in a different order each time.
    set sinks [lmap sink [lsort -unique -index 0 [dict get $slow_sinks $name]] {lindex $sink 1}]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_slew_buffer_$clock_buffers]
    set output [odb::dbNet_create $block clock_slew_net_$clock_buffers]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm X] connect $output
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    incr clock_buffers
}
puts "groute: $clock_buffers buffers for clock pins with slow edges"

# Legalize the new cells, and estimate again so the estimator holds no stale nets
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

step "global route"

# Route globally with the tracks reserved per layer, and stop on overflow
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $flow_dir/reports/12_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Balance the register tree on the routes (flow/groute_balance.tcl)
set groute_balance 1
if {$groute_balance} {
    step "clock balance"
    source [file join [file dirname [info script]] groute_balance.tcl]
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

step "repair"

# Repair on global-route parasitics with wide margins, since the longest nets of run 06 came out of
# detailed routing with up to three quarters more capacitance. The resizer routes its own changes.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.04 -max_buffer_percent 8 -max_utilization 70

# Legalize, and route again the nets of the cells that moved
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $flow_dir/reports/12_congestion_final.rpt
estimate_parasitics -global_routing

step "antennas"

# Free the tie nets while diodes go in, since their dont-touch mark refuses the diode's pin (ODB-0373)
set tie_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}

# Repair antennas on the global routes with diodes only. Jumpers change only the guides, and in run 07
# detailed routing still left 20 nets over the rule after the repair had given 77 nets jumpers.
repair_antennas sg13g2_antennanp -diode_only -iterations 5 -ratio_margin 40
foreach net $tie_nets {
    $net setDoNotTouch 1
}
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_db $flow_dir/12_groute.odb
stage_end
