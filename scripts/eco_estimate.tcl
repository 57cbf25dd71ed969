# ECO size at the raised hold margin and transition limit

source [file join [file dirname [info script]] .. flow setup.tcl]
set spef_dir $::env(SPEF_DIR)
set odb $::env(DB)
set report $flow_dir/reports/eco_estimate.txt
proc spef_of {corner} {
    global spef_dir corner_views
    return $spef_dir/[dict get [dict get $corner_views $corner] stdcell].spef
}
foreach file [list $odb [spef_of slow] [spef_of fast]] {
    if {![file exists $file]} {
        fail "eco estimate: cannot read $file"
    }
}

# Load the routed base with its extracted parasitics
read_libraries
read_db $odb
foreach corner $corners {
    read_spef -corner $corner [spef_of $corner]
}
set ::clock_tree_built 1
read_constraints [file normalize constraints/eco/mesa_bpd_func_eco.sdc]

# Count endpoints and pins that miss the ECO's margins
proc failing_endpoints {corner} {
    sta::redirect_string_begin
    report_checks -path_delay min -corner $corner -slack_max 0.0 -group_path_count 100000 \
        -endpoint_path_count 1 -format end
    set text [sta::redirect_string_end]
    set count [regexp -all {\(VIOLATED\)} $text]
    if {$count == 0 && [sta::worst_slack -min -corner $corner] < 0.0} {
        fail "eco estimate: no failing endpoint read at $corner, though its hold slack is negative"
    }
    return $count
}
set out [open $report w]
foreach corner $corners {
    puts $out [format "hold_wns_%s %.3f ns" $corner [sta::worst_slack -min -corner $corner]]
    puts $out [format "hold_tns_%s %.3f ns" $corner [sta::total_negative_slack -min -corner $corner]]
    puts $out [format "hold_failing_endpoints_%s %d endpoints" $corner [failing_endpoints $corner]]
}
puts $out [format "setup_wns_slow %.3f ns" [sta::worst_slack -max -corner slow]]
puts $out [format "slew_violations %d pins" [sta::max_slew_violation_count]]
puts $out [format "capacitance_violations %d pins" [sta::max_capacitance_violation_count]]

# Repair in memory and count what the ECO would add, without writing the database
set block [ord::get_db_block]
proc masters {} {
    set count {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr count [[$inst getMaster] getName]
    }
    return $count
}
set before [llength [$block getInsts]]
repair_design -slew_margin 0 -cap_margin 0
set after_design [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 20
set after_hold [llength [$block getInsts]]
puts $out [format "eco_cells_for_transition %d cells" [expr {$after_design - $before}]]
puts $out [format "eco_cells_for_hold %d cells" [expr {$after_hold - $after_design}]]
puts $out [format "eco_hold_wns_after_fast %.3f ns" [sta::worst_slack -min -corner fast]]
puts $out [format "eco_slew_violations_after %d pins" [sta::max_slew_violation_count]]
close $out
puts [read [set file [open $report]]][close $file]
