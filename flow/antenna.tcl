# Antenna repair on the routed wires

source [file join [file dirname [info script]] setup.tcl]
stage_begin antenna
set ::clock_tree_built 1
load_checkpoint $flow_dir/13_repair.odb

# Move every diode that lies on an SRAM to 45 um beyond the macro's nearest edge that stays in the core,
# where the pin keep-out ends. The repair puts a diode at the gate, which for an SRAM input is on the macro,
# and the legalizer then finds no site for it.
proc move_diodes_off_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [ord::microns_to_dbu 45.0]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        foreach macro $macros {
            if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax] ||
                [$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
            set places {}
            if {[$macro yMin] - $step > [$core yMin]} {
                lappend places [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $step}]]
            }
            if {[$macro yMax] + $step < [$core yMax]} {
                lappend places [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $step}]]
            }
            if {[$macro xMin] - $step > [$core xMin]} {
                lappend places [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $y]
            }
            if {[$macro xMax] + $step < [$core xMax]} {
                lappend places [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $step}] $y]
            }
            lassign [lindex [lsort -integer -index 0 $places] 0] distance new_x new_y
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    puts "antenna: $moved diodes moved off the SRAMs"
}

# Repair and route again until the checker is clean, three rounds at most.
# Diodes need free sites, so the fillers come out first and go back after.
remove_fillers
set round 0
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_0.rpt]
while {$violations > 0 && $round < 3} {
    incr round
    step "round $round, $violations nets"
    if {[catch {repair_antennas -iterations 1 -ratio_margin 10} message]} {
        puts "antenna: repair stopped with $message"
        move_diodes_off_macros
        detailed_placement
        check_placement -verbose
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
