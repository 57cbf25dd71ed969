# Global routing

source [file join [file dirname [info script]] setup.tcl]
stage_begin groute
set ::clock_tree_built 1
load_checkpoint $flow_dir/11_cts.odb
set block [ord::get_db_block]

# Put a diode beside every SRAM input and every gate input that an SRAM drives.
# The SRAM abstracts carry no antenna figures, so the router cannot see these nets' charge.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [expr {[$box yMin] - 2000}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "groute: $diodes diodes at the SRAM nets"
detailed_placement
check_placement -verbose
global_connect

step "global route"

# Route globally with the tracks reserved per layer, and stop on overflow
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $flow_dir/reports/12_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

step "repair"

# Repair on global-route parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 8 -max_utilization 70
detailed_placement
check_placement -verbose
global_connect
global_route -start_incremental
global_route -end_incremental -congestion_report_file $flow_dir/reports/12_congestion_final.rpt
estimate_parasitics -global_routing

step "antennas"

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

write_db $flow_dir/12_groute.odb
stage_end
