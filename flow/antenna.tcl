# Antenna repair on the routed wires

source [file join [file dirname [info script]] setup.tcl]
stage_begin antenna
set ::clock_tree_built 1
load_checkpoint $flow_dir/13_repair.odb
set block [ord::get_db_block]

# Diodes and buffers need free sites, so the fillers come out first and go back after
remove_fillers
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_0.rpt]
puts "antenna: $violations nets over the rule after the routed repair"

# Read the violating SRAM input pins from the checker's report
proc sram_pins {report} {
    set pins {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((RM_IHPSG13\S+)\)} $line -> inst pin]} {
            lappend pins [list $inst $pin]
        }
    }
    close $file
    return [lsort -unique $pins]
}

# A point just past the keep-out, off the macro edge that is nearest to a pin
proc outside {inst box} {
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 45.0]
    set edges [list \
        [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $step}]] \
        [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $step}]] \
        [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $step}] $y] \
        [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $step}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Hold every placed cell while the new ones are legalized
proc legalize_new {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_pin_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

step "SRAM inputs"

# Drive each violating SRAM input from a buffer just past its keep-out. A diode there protects the pin
# only if the router joins it below the failing layer, and the repair's own diode lands on the macro,
# where it cannot be legalized (DPL-0036 in run 07). The pin's net is then 45 um long, and a diode
# beside the buffer protects the rest of the old net.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set split 0
foreach entry [sram_pins $flow_dir/reports/13_antenna_0.rpt] {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
        fail "SRAM $inst_name of the antenna report not found"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    lassign [outside $inst [$iterm getBBox]] x y
    set buffer [odb::dbInst_create $block $buffer_master antenna_pin_buffer_$split]
    set pin_net [odb::dbNet_create $block antenna_pin_net_$split]
    set diode [odb::dbInst_create $block $diode_master antenna_pin_diode_$split]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    $iterm connect $pin_net
    [$diode findITerm A] connect $net
    foreach cell [list $buffer $diode] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    puts "antenna: $inst_name/$pin_name now driven by antenna_pin_buffer_$split"
    incr split
}
if {$split} {
    legalize_new
    check_placement -verbose
    global_connect
}
puts "antenna: $split SRAM inputs given a buffer past the keep-out"

step "repair"

# One round of diodes on the routed wires, then route the changed nets
set before [llength [$block getInsts]]
if {$violations > 0} {
    # Free the tie nets while diodes go in, since their dont-touch mark refuses the diode's pin (ODB-0373)
    set tie_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend tie_nets $net
        }
    }
    repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    check_placement -verbose
    global_connect
}
puts "antenna: [expr {[llength [$block getInsts]] - $before}] diodes added on the routed wires"
detailed_route -output_drc $flow_dir/reports/13_antenna_drc.rpt -verbose 1
set drvs [detailed_route_num_drvs]
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_1.rpt]
puts "antenna: $violations nets over the rule and $drvs routing violations after one round"

# Count signal nets that have pins but no wires
set opens 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        puts "antenna: net [$net getName] is not routed"
        incr opens
    }
}

# Stop rather than write a database that is open or over the rule
if {$violations || $drvs || $opens} {
    fail "$violations antenna nets, $drvs routing violations and $opens unrouted nets after the antenna round"
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $flow_dir/13_antenna.odb
stage_end
