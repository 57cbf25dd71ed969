# Antenna repair on the routed wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] antenna_pins.tcl]
stage_begin antenna
set ::clock_tree_built 1
load_checkpoint $flow_dir/13_repair.odb
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set block [ord::get_db_block]

# Diodes and buffers need free sites, so the fillers come out first and go back after
remove_fillers
set violations [check_antennas -report_file $flow_dir/reports/13_antenna_0.rpt]
puts "antenna: $violations nets over the rule after the routed repair"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
proc add_cell {master name x y} {
    global block new_cells
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_cells $cell
    return $cell
}

# Give each violating gate a diode and route its net again, for up to three rounds. A net routed
# again can leave another of its gates over the rule (3 of 30 nets after one round in run 14).
set split 0
set diodes 0
for {set round 1} {$round <= 3} {incr round} {
    step "round $round diodes"

    # Route the changed nets again from scratch inside one incremental global route, so that each gets
    # guides and the router reaches every new diode from its gate on the lowest layers.
    # The repair's own diodes were joined from whatever wire lay nearest, through Metal3 on some nets,
    # which left the Metal2 below still over the rule (5 of 29 nets in a trial on run 07).
    global_route -start_incremental
    set new_cells {}
    set changed_nets {}
    foreach entry [violating_pins $flow_dir/reports/13_antenna_[expr {$round - 1}].rpt] {
        lassign $entry inst_name pin_name master
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            fail "instance $inst_name of the antenna report not found"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            fail "pin $inst_name/$pin_name of the antenna report not found"
        }
        set net [$iterm getNet]
        dict set changed_nets [$net getName] $net
        set tie ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                set tie $pin
            }
        }
        if {[[$inst getMaster] isBlock] && $tie ne ""} {
            # Tie a constant SRAM input from a tie cell of its own past its keep-out
            lassign [outside $inst [$iterm getBBox]] x y
            set cell [add_cell [[$tie getInst] getMaster] antenna_pin_tie_$split $x $y]
            set pin_net [odb::dbNet_create $block antenna_pin_net_$split]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
            [$cell findITerm [[$tie getMTerm] getName]] connect $pin_net
            $iterm connect $pin_net
            $pin_net setDoNotTouch 1
            puts "antenna: $inst_name/$pin_name tied by antenna_pin_tie_$split"
            incr split
            continue
        } elseif {[[$inst getMaster] isBlock]} {
            # Drive an SRAM input from a buffer past its keep-out, with a diode beside the buffer.
            # A diode at the pin cannot be legalized there (DPL-0036 in run 07).
            lassign [outside $inst [$iterm getBBox]] x y
            set buffer [add_cell $buffer_master antenna_pin_buffer_$split $x $y]
            set pin_net [odb::dbNet_create $block antenna_pin_net_$split]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            $iterm connect $pin_net
            set diode [add_cell $diode_master antenna_diode_$diodes $x $y]
            [$diode findITerm A] connect $net
            puts "antenna: $inst_name/$pin_name driven by antenna_pin_buffer_$split"
            incr split
        } else {
            set was_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            set diode [add_cell $diode_master antenna_diode_$diodes {*}[$inst getLocation]]
            [$diode findITerm A] connect $net
            $net setDoNotTouch $was_held
        }
        incr diodes
    }
    puts "antenna: round $round: $diodes diodes and $split SRAM inputs driven from past the keep-out so far"

    # Legalize only the new cells, holding every placed cell where the router left it. The routed repair
    # has narrowed the pin keep-outs to 20 um, so sites near the SRAM pins are free.
    # Letting cells within 25 um of a new cell move made no room: in the full pilot channel of run 07 the
    # nearest free site of three diodes was still 145 to 179 um from the gate.
    set spots {}
    foreach cell $new_cells {
        lappend spots [$cell getLocation]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # Report how far the legalizer took the new cells from their gates
    set farthest 0
    set farthest_cell none
    foreach cell $new_cells spot $spots {
        lassign [$cell getLocation] x y
        set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_cell [$cell getName]
        }
    }
    puts "antenna: round $round: new cells at most [ord::dbu_to_microns $farthest] um from their gates ($farthest_cell)"

    # Unroute the changed nets and route them globally again
    foreach net [dict values $changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/reports/13_antenna_${round}_congestion.rpt

    step "round $round detailed route"

    detailed_route -output_drc $flow_dir/reports/13_antenna_${round}_drc.rpt -verbose 1
    set drvs [detailed_route_num_drvs]
    set violations [check_antennas -report_file $flow_dir/reports/13_antenna_$round.rpt]
    puts "antenna: round $round: $violations nets over the rule and $drvs routing violations"
    if {!$violations || $drvs} {
        break
    }
}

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
    fail "$violations antenna nets, $drvs routing violations and $opens unrouted nets after the antenna rounds"
}

# Fill the rows again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

write_db $flow_dir/13_antenna.odb
stage_end
