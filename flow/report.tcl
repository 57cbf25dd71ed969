# Placement reports

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
stage_begin report_$mode
read_libraries
read_db $flow_dir/8_place.odb
set_parasitics
read_constraints [set sdc_$mode]
estimate_parasitics -placement
set reports $flow_dir/reports

# Check the constraints of this mode.
# In shift the functional ports carry bounds in place of port delays, which check_setup counts as
# unconstrained, so there it checks only clocks and loops.
if {$mode eq "func"} {
    set clean [check_constraints]
} else {
    set clean [check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]
}
if {!$clean} {
    fail "check_setup found unconstrained or unclocked logic in mode $mode"
}

# Report paths and electrical checks
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/9_${mode}_setup_paths.txt
report_checks -path_delay max -corner slow -path_group clk_core -group_path_count 30 -endpoint_path_count 1 -format summary -digits 3 > $reports/9_${mode}_setup_ends.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/9_${mode}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_${mode}_electrical.txt

set summary [open $reports/9_${mode}_summary.txt w]
puts $summary [format "mode %s" $mode]
puts $summary [format "setup WNS (slow) %.3f ns" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup TNS (slow) %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS (fast, ideal clocks) %.3f ns" [sta::worst_slack -min -corner fast]]
puts $summary [format "slew violations %d, capacitance violations %d, fanout violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

if {$mode eq "func"} {
    # Count cells and area by kind
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set count {}
    set area_of {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[string match sg13g2_*buf* $name] || [string match sg13g2_inv* $name]} {
            set kind buffer
        } elseif {[string match sg13g2_*df* $name]} {
            set kind flop
        } else {
            set kind logic
        }
        dict incr count $kind
        dict set area_of $kind [expr {[dict exists $area_of $kind] ? [dict get $area_of $kind] + $area : $area}]
    }
    set cell_area 0.0
    set cell_count 0
    foreach kind {flop logic buffer macro} {
        if {![dict exists $count $kind]} continue
        puts $summary [format "%-7s %6d instances %10.0f um2" $kind [dict get $count $kind] [dict get $area_of $kind]]
        if {$kind ne "macro"} {
            set cell_area [expr {$cell_area + [dict get $area_of $kind]}]
            incr cell_count [dict get $count $kind]
        }
    }
    puts $summary [format "cells   %6d instances %10.0f um2" $cell_count $cell_area]
    puts $summary [format "utilization %.1f%% of %.0f um2 (cells and macros over the core)" \
        [expr {100.0 * ($cell_area + [dict get $area_of macro]) / $core_area}] $core_area]

    # Estimate congestion by a trial global route, which is not kept
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion -congestion_report_file $reports/9_congestion.rpt -verbose

    # Save a picture
    save_image -resolution 1.6 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/9_place.png
}
close $summary
puts [read [set file [open $reports/9_${mode}_summary.txt]]][close $file]
stage_end
