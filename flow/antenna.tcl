# Antenna repair on the routed wires

source [file join [file dirname [info script]] setup.tcl]
stage_begin antenna
set ::clock_tree_built 1
load_checkpoint $flow_dir/13_repair.odb

# Take out every diode that the repair put on an SRAM, where the legalizer finds no site, legalize the
# others, and unroute the nets of all new diodes, since a repair that stops leaves them unrouted
proc recover_diodes {before} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax] ||
                [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
    detailed_placement
    set unrouted 0
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
    }
    puts "antenna: $removed diodes on SRAMs removed, $unrouted nets unrouted for the new diodes"
}

# Repair and route again until the checker is clean, three rounds at most.
# Diodes need free sites, so the fillers come out first and go back after.
remove_fillers
set round 0
set stopped 0
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_0.rpt]
while {$violations > 0 && $round < 3 && !$stopped} {
    incr round
    step "round $round, $violations nets"
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    # Stop after this round if the repair stops, since it stops on the same SRAM diode in every round
    # and in run 07 the second such round did not converge in detailed routing
    if {[catch {repair_antennas -iterations 1 -ratio_margin 10} message]} {
        puts "antenna: repair stopped with $message"
        recover_diodes $before
        check_placement -verbose
        set stopped 1
    }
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
