# ECO on the routed base

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] antenna_pins.tcl]
source [file join [file dirname [info script]] route_buffer.tcl]
stage_begin eco
set ::clock_tree_built 1
set sdc_eco [file normalize constraints/eco/mesa_bpd_func_eco.sdc]

# Load the routed base. Its constraints are read once its extraction is in (below).
read_libraries
read_db $flow_dir/14_final.odb
set_parasitics
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
foreach cell $dont_use_cells {
    set_dont_use [get_lib_cells */$cell]
}
set block [ord::get_db_block]

# Make every standard cell PLACED. An antenna repair that stops leaves the cells FIRM, as in the base
# of run 07, and the legalizer would then hold a resized cell where it overlaps its neighbours.
proc release_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
release_cells

# Extract a routed database in a session of its own, since the extractor rewrites the wires that it
# reads, and write its capacitance scaled by corner as sign-off does
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract {odb name} {
    global flow_dir
    file delete $flow_dir/$name.spef
    set ::env(EXTRACT_ODB) $odb
    set ::env(EXTRACT_SPEF) $flow_dir/$name.spef
    set openroad openroad
    if {[info exists ::env(OPENROAD)]} {
        set openroad $::env(OPENROAD)
    }
    if {[catch {exec $openroad -exit -no_init -threads 1 -log $flow_dir/logs/${name}_extract.log \
            $::extract_script >& /dev/null}] || ![file exists $flow_dir/$name.spef]} {
        fail "extraction of $odb failed, see logs/${name}_extract.log"
    }
    set file [open $flow_dir/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set unit "*C_UNIT [dict get $::capacitance_scale $corner] PF"
        if {![regsub {\*C_UNIT 1 PF} $text $unit scaled]} {
            fail "$name.spef has no capacitance unit line"
        }
        set file [open $flow_dir/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
    read_parasitics $name
}

proc read_parasitics {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::flow_dir/${name}_$corner.spef
    }
}

# Count slew, capacitance and fanout misses and report slack by corner
proc report_state {label} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    puts "eco: $label: [regexp -all {VIOLATED} $text] slew, capacitance and fanout misses"
    foreach corner $::corners {
        puts [format "eco: %s: %s setup %.3f ns, hold %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}

# Name the signal nets that the extracted parasitics do not reach in full. An unannotated driver
# on a net without loads is an unused output and is left out.
proc open_nets {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set headings 0
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^Found [0-9]+ (partially )?unannotated drivers} $line]} {
            incr headings
            continue
        }
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            set term [$block findBTerm $pin]
        } else {
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                fail "annotation report names an unknown pin $pin"
            }
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$term eq "NULL"} {
            fail "annotation report names an unknown pin $pin"
        }
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set nets [$net getName] 1
    }
    if {$headings != 2} {
        fail "parasitic annotation report not read"
    }
    return [dict keys $nets]
}

# Note every cell's master, place and orientation, and every net's pins
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Extract the base, then read the ECO's constraints over the extraction. The SDC references the port
# delays to the register clock pin nearest the mean clock arrival and picks that pin when it is read,
# as the sign-off command does after its own extraction. Read before any extraction, on the base of
# run 14 it picked a pin whose fast-corner arrival lies about 0.09 ns after the extracted mean, and this
# stage read an input port's hold at +0.077 ns where a pick on the extraction gives -0.017 ns
# (scripts/port_reference.tcl). The clock tree is frozen, so the pin stays valid for every round.
extract $flow_dir/14_final.odb 15_eco_base
read_constraints $sdc_eco
flow_mode
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
set picked [array get ::clock_arrival::chosen clk_core,*]
if {[llength $picked] != 2} {
    fail "the constraints picked [expr {[llength $picked] / 2}] reference pins for clk_core's port delays, not one"
}
puts "eco: port delays referenced to [lindex [split [lindex $picked 0] ,] 1]"
report_state "base"
set base_open [open_nets]
puts "eco: base: [llength $base_open] open signal nets"
set base_cells [cell_states]

# Keep flops, clock gates and SRAMs out of the repair. A dont_touch instance would also refuse the
# buffers that hold and slew repair put at its pins, so every sequential master is made dont_use
# in its place, and the cells are compared after each step that can move them.
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            set_dont_use [get_lib_cells */[$master getName]]
        }
    }
}
set frozen_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend frozen_cells $inst
    }
}
puts "eco: [llength $frozen_cells] flops, clock gates and SRAMs held"

# Stop if a flop, clock gate or SRAM changed its master, place or orientation
proc check_frozen {} {
    foreach inst $::frozen_cells {
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {$state ne [dict get $::base_cells [$inst getName]]} {
            fail "[$inst getName] changed from [dict get $::base_cells [$inst getName]] to $state"
        }
    }
}

# Hold margin over the ECO's uncertainty. On run 09's base the sign-off command read an input port's
# hold 29 ps worse than this stage did (-0.004 against +0.025 ns at the fast corner), so 30 ps left a miss.
set hold_margin 0.05

# Global routing capacity as at the base's global route
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Hold the clock tree out of a repair, or release it
proc hold_clock_nets {held} {
    foreach net [sta::find_all_clk_nets] {
        $net setDoNotTouch $held
    }
}

# Repair setup by sizing and pin swaps first. Buffering is let in only for what sizing leaves,
# because a new buffer on a routed net is sized on a wire estimate and the reroute can double its load.
# The setup repair leaves the resizer on the incremental router's routes, and a repair_design after
# it stops on a net whose route does not reach every pin (RSZ-0074). Every net is therefore estimated
# again and the extraction read back over the estimates, which also drops the estimates of any nets
# repaired before, so this repair comes first.
proc repair_setup {margin parasitics} {
    if {[sta::worst_slack -max] >= $margin} return
    puts [format "eco: setup slack %.3f ns, sizing for a %.2f ns margin" [sta::worst_slack -max] $margin]
    repair_timing -setup -sequence "sizeup,swap" -setup_margin $margin -repair_tns 100 -max_utilization 70
    if {[sta::worst_slack -max] < 0.0} {
        puts [format "eco: setup slack %.3f ns after sizing, repairing with every move" [sta::worst_slack -max]]
        repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 70
    }
    estimate_parasitics -placement
    read_parasitics $parasitics
}

proc timing_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Legalize new and resized cells with every unchanged cell locked, and note how far the legalizer
# took each new cell from where the repair put it
set farthest 0
set farthest_cell none
proc legalize_changed {before} {
    set block [ord::get_db_block]
    set held {}
    set spots {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend spots $inst [$inst getLocation]
            continue
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set code [catch {detailed_placement} message]
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    if {$code} {
        fail "legalization failed: $message"
    }
    check_placement -verbose
    foreach {inst spot} $spots {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
        if {$distance > $::farthest} {
            set ::farthest $distance
            set ::farthest_cell [$inst getName]
        }
    }
}

# Remove the wires of the named nets
proc unroute {names} {
    set count 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Legalize what a pass changed, unroute every net whose pins changed or whose cells moved, and the
# named extra nets, and close the incremental global route that the pass opened. The rows are then
# filled again and the block is routed in detail. Routing violations and unrouted nets stop the
# stage here. The number of nets over the antenna rule is returned, for the next pass to repair.
set rerouted 0
proc route_changes {label before pins_before extra} {
    global block flow_dir
    legalize_changed $before
    check_frozen

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            dict set changed $name 1
        }
    }
    set nets {}
    foreach name $extra {
        dict set nets $name 1
    }
    foreach net [$block getNets] {
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            lappend pins $cell/[[$iterm getMTerm] getName]
            if {[dict exists $changed $cell]} {
                dict set nets $name 1
            }
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [lsort $pins]} {
            dict set nets $name 1
        }
    }
    set count [unroute [dict keys $nets]]
    incr ::rerouted $count
    puts "eco: $label: [dict size $changed] new, resized or moved cells, $count routed nets unrouted"
    global_route -end_incremental -congestion_report_file $flow_dir/reports/15_eco_${label}_congestion.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    check_supplies

    step "$label detailed route"
    detailed_route -output_drc $flow_dir/reports/15_eco_${label}_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]

    # Count signal nets that have pins but no wires
    set opens 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            puts "eco: net [$net getName] is not routed"
            incr opens
        }
    }
    set antenna_nets [check_antennas -report_file $flow_dir/reports/15_eco_${label}_antenna.rpt]
    puts "eco: $label: $violations routing violations, $opens unrouted nets, $antenna_nets antenna nets"
    if {$violations || $opens} {
        fail "$label: $violations routing violations and $opens unrouted nets after detailed routing"
    }
    return $antenna_nets
}

set antenna_cells 0
proc add_cell {master prefix x y} {
    set name ${prefix}_$::antenna_cells
    incr ::antenna_cells
    set cell [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$cell eq "NULL"} {
        fail "cannot create $name"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    return $cell
}

# A gate whose violation outlasts a diode of its own gets the next size of its buffer or inverter,
# at least twice the gate area, which at least halves its ratio. The router can join the diode to
# another part of the net than the one over the rule: in run 21b the input of wire13602 (sg13g2_buf_4,
# gate area 0.3146 um2) read 223.91 against 200 on Metal3 after each of three diodes, where
# sg13g2_buf_8 (0.7254 um2) reads about 97. Other cells keep the diode repair.
set antenna_diode_pins {}
proc larger_gate {inst} {
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> family size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size} {
            set master [[ord::get_db] findMaster ${family}_$next]
            if {$master ne "NULL"} {
                return $master
            }
        }
    }
    return ""
}

# Give every violating gate of the report a diode of its own beside it. A violating SRAM input is
# cut from its net and driven from a buffer past the pin keep-out, with the diode beside the
# buffer, since a diode at the pin cannot be legalized inside the keep-out. A constant SRAM input
# gets a tie cell of its own there instead.
proc add_antenna_cells {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffer_master [$db findMaster sg13g2_buf_4]
    set diode_master [$db findMaster sg13g2_antennanp]
    set diodes 0
    set split 0
    set resized 0
    foreach entry [violating_pins $report] {
        lassign $entry inst_name pin_name
        # Skip a gate that the closing pass removed, since its net is routed again anyway
        set inst [find_inst $inst_name]
        if {$inst eq "NULL"} {
            puts "eco: $inst_name of the antenna report is gone, no diode"
            continue
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            fail "pin $inst_name/$pin_name of the antenna report not found"
        }
        set key [$inst getName]/$pin_name
        if {[dict exists $::antenna_diode_pins $key]} {
            set larger [larger_gate $inst]
            if {$larger ne ""} {
                set from [[$inst getMaster] getName]
                $inst swapMaster $larger
                puts "eco: $inst_name/$pin_name kept its violation beside a diode, $from resized to [$larger getName]"
                incr resized
                continue
            }
            puts "eco: $inst_name/$pin_name kept its violation beside a diode and has no larger gate, another diode"
        }
        dict set ::antenna_diode_pins $key 1
        set net [$iterm getNet]
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        set tie ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
                set tie $pin
            }
        }
        if {[[$inst getMaster] isBlock]} {
            lassign [outside $inst [$iterm getBBox]] x y
            set pin_net [odb::dbNet_create $block eco_antenna_net_$::antenna_cells]
            $iterm disconnect
            if {$tie ne ""} {
                set cell [add_cell [[$tie getInst] getMaster] eco_antenna_tie $x $y]
                [$cell findITerm [[$tie getMTerm] getName]] connect $pin_net
                $iterm connect $pin_net
                $pin_net setDoNotTouch 1
                $net setDoNotTouch $held
                puts "eco: $inst_name/$pin_name tied by [$cell getName]"
                incr split
                continue
            }
            set buffer [add_cell $buffer_master eco_antenna_buffer $x $y]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            $iterm connect $pin_net
            puts "eco: $inst_name/$pin_name driven by [$buffer getName]"
            incr split
        } else {
            lassign [$inst getLocation] x y
        }
        set diode [add_cell $diode_master eco_antenna_diode $x $y]
        [$diode findITerm A] connect $net
        $net setDoNotTouch $held
        incr diodes
    }
    puts "eco: $diodes antenna diodes added, $split SRAM inputs driven from past the keep-out, $resized gates resized"
}

# Repair the antennas of the last detailed route on their own. The diodes and SRAM pin cells go in
# with every other cell locked, and their nets are routed again from scratch inside one incremental
# global route, so that the router reaches each diode from its gate on the lowest layers. The new
# route can put another gate of a repaired net over the rule (run 21b), so the pass is repeated up
# to three times on the pins that its own check reports.
proc antenna_pass {label report} {
    global flow_dir
    set pass_label $label
    for {set pass 1} {$pass <= 3} {incr pass} {
        step "$pass_label antennas"
        set before [cell_states]
        set pins_before [net_pins]
        remove_fillers
        global_route -start_incremental
        add_antenna_cells $report
        set antenna_nets [route_changes $pass_label $before $pins_before {}]
        if {!$antenna_nets} {
            return
        }
        set report $flow_dir/reports/15_eco_${pass_label}_antenna.rpt
        set pass_label ${label}_[expr {$pass + 1}]
    }
    write_db $flow_dir/15_eco_failed.odb
    fail "$label: $antenna_nets antenna nets after three antenna passes (database in 15_eco_failed.odb)"
}

# Write the candidate, extract it and stop on any net that the wires do not reach in full
proc extract_candidate {label} {
    global block flow_dir
    step "$label extraction"
    check_frozen
    global_connect
    check_supplies
    check_macros
    check_placement -verbose
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            fail "net [$net getName] has the name of an instance"
        }
    }
    write_db $flow_dir/15_eco_unchecked.odb
    extract $flow_dir/15_eco_unchecked.odb 15_eco
    set still_open [open_nets]
    if {[llength $still_open]} {
        fail "$label: [llength $still_open] signal nets open or unrouted, first [lindex $still_open 0]"
    }
    report_state $label
}

# Closing pass on the extracted parasitics. Every net first gets a placement estimate, and the
# extraction is read over it, so that only the nets that the pass changes are estimated. Setup is
# sized to a margin, since the changed nets are routed again. Antennas left by the last detailed
# route are repaired in the same reroute, which saves one detailed route.
proc closing_pass {label antenna_nets} {
    global flow_dir
    step "$label closing"
    set before [cell_states]
    set pins_before [net_pins]
    hold_clock_nets 1
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_parasitics 15_eco

    repair_setup 0.1 15_eco
    if {[timing_misses]} {
        repair_design -slew_margin 20 -cap_margin 20
    }
    foreach corner $::corners {
        if {[sta::worst_slack -min -corner $corner] < $::hold_margin} {
            repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2 -max_utilization 70
            break
        }
    }
    report_state "$label closing repaired"
    check_frozen
    hold_clock_nets 0

    if {$antenna_nets} {
        add_antenna_cells $flow_dir/reports/15_eco_${label}_antenna.rpt
    }
    set antenna_nets [route_changes ${label}_closing $before $pins_before {}]
    if {$antenna_nets} {
        antenna_pass ${label}_antenna $flow_dir/reports/15_eco_${label}_closing_antenna.rpt
    }
    extract_candidate "round $label closed"
    if {[sta::worst_slack -max -corner slow] < 0.0} {
        fail [format "round %s: setup %.3f ns at slow after the closing pass" $label [sta::worst_slack -max -corner slow]]
    }
}

# Buffer along its routed wire every net that misses a limit (on the full listing of limit_misses) and
# is routed round a macro: at least
# 300 um of wire and half as long again as its pins' half perimeter. The resizer buffers on a Steiner
# tree through the macro, and on run 19b's base two rounds of it left such nets over the limits
# (flow/route_buffer.tcl). The pass adds buffers only, routes the changed nets and extracts the result.
# It returns the number of buffers added. With every set, each signal net that misses is buffered so.
proc detour_pass {label {every 0}} {
    global flow_dir
    set detours {}
    foreach net [miss_nets_of $label [limit_misses 0.0]] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set length [wire_length $net]
        if {$every || ($length >= [ord::microns_to_dbu 300] && $length >= 1.5 * [pin_span $net])} {
            lappend detours $net
        }
    }
    if {[llength $detours] == 0} {
        return 0
    }
    step "$label detour buffering"
    set before [cell_states]
    set pins_before [net_pins]
    remove_fillers
    global_route -start_incremental
    set added 0
    foreach net $detours {
        incr added [llength [buffer_along_route $net sg13g2_buf_8 eco_route_buffer 10 350 150]]
    }
    puts "eco: $label: $added buffers on [llength $detours] nets routed round a macro"
    set antenna_nets [route_changes ${label}_detour $before $pins_before {}]
    if {$antenna_nets} {
        antenna_pass ${label}_detour_antenna $flow_dir/reports/15_eco_${label}_detour_antenna.rpt
    }
    extract_candidate "round $label detours buffered"
    return $added
}

# Print what a round changed against its start
proc report_round {round start} {
    set added 0
    set resized 0
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} continue
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        lassign [dict get $start $name] master_before location orient
        if {$master ne $master_before} {
            incr resized
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
        }
    }
    puts "eco: round $round: $added cells added, $resized resized, $moved moved, $::rerouted nets rerouted"
    puts "eco: round $round: [sta::max_slew_violation_count] slew misses, [sta::max_capacitance_violation_count] capacitance misses"
    foreach corner $::corners {
        puts [format "eco: round %d: %s setup WNS %.3f ns, hold WNS %.3f ns" $round $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    puts "eco: round $round: farthest new cell [ord::dbu_to_microns $::farthest] um from where the repair put it ($::farthest_cell)"
}

# One round: repair on extracted parasitics, legalize, route the changed nets and extract the result.
# Cells and nets that the repair makes get placement estimates, every other net keeps its extracted
# parasitics. Any open net is routed again from scratch: one of its loads is taken off before the
# incremental router starts and connected again after, so that the router sees a changed net.
proc eco_round {round parasitics open} {
    global block flow_dir
    step "round $round repair"
    set ::rerouted 0
    set ::farthest 0
    set ::farthest_cell none
    set start [cell_states]
    set pins_before [net_pins]
    hold_clock_nets 1

    # Take the fillers out so that new and larger cells find room
    remove_fillers

    # Start the incremental router with one load of each open net detached
    set detached {}
    foreach name $open {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                lappend detached $iterm $net
                break
            }
        }
    }
    global_route -start_incremental
    foreach {iterm net} $detached {
        $iterm connect $net
    }

    # Estimate every net, then read the extracted parasitics over the estimates
    estimate_parasitics -placement
    read_parasitics $parasitics

    # Size for setup, then repair transitions to the ECO's limit with a wide margin, since new nets
    # are only estimated
    repair_setup 0.1 $parasitics
    repair_design -slew_margin 20 -cap_margin 20
    report_state "round $round transitions repaired"

    # Repair hold at the ECO's uncertainty with a margin on top
    repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent 2 -max_utilization 70
    report_state "round $round hold repaired"
    check_frozen
    hold_clock_nets 0

    step "round $round route"
    set antenna_nets [route_changes $round $start $pins_before $open]
    extract_candidate "round $round routed"
    if {[detour_pass $round]} {
        set antenna_nets 0
    }

    # Close setup, slew and load on the extracted result, or repair the antennas alone
    set closing 0
    foreach corner $::corners {
        if {[sta::worst_slack -max -corner $corner] < 0.0} {
            set closing 1
        }
    }
    if {$closing || [timing_misses]} {
        closing_pass $round $antenna_nets
    } elseif {$antenna_nets} {
        antenna_pass ${round}_antenna $flow_dir/reports/15_eco_${round}_antenna.rpt
        extract_candidate "round $round antennas repaired"
    }
    report_round $round $start
}

# Repair the routed base, then once more on the ECO's own parasitics if hold, slew or load misses
# are left over. New nets come out of routing longer than their estimates, and the closing pass
# repairs only setup, slew and load.
eco_round 1 15_eco_base $base_open
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner $corners {
    if {[sta::worst_slack -max -corner $corner] < 0.0 || [sta::worst_slack -min -corner $corner] < 0.0} {
        incr misses
    }
}
if {$misses > 0} {
    eco_round 2 15_eco {}
}
# Misses come from the full listing here (limit_misses in flow/route_buffer.tcl), since the violator
# count leaves out a pin a fraction over its limit
# A miss left there is buffered along its wire whatever its length, since the resizer's rounds are
# over and the violator count that they read may not have listed it.
if {[llength [miss_nets_of final [limit_misses 0.0]]]} {
    detour_pass final 1
}
set left [miss_nets_of final [limit_misses 0.0]]
if {[llength $left]} {
    fail "$::miss_count slew, capacitance and fanout misses on [llength $left] nets after the last round"
}
if {[sta::worst_slack -max -corner slow] < 0.0} {
    fail [format "setup %.3f ns at slow after the last round" [sta::worst_slack -max -corner slow]]
}

# Write the views that sign-off and the stream read
file rename -force $flow_dir/15_eco_unchecked.odb $flow_dir/15_eco.odb
write_def $flow_dir/15_eco.def
write_verilog $flow_dir/15_eco.v

# Report the ECO against the base
set added 0
set hold_buffers 0
set diodes 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    if {![dict exists $base_cells $name]} {
        incr added
        if {[string match hold* $name]} {
            incr hold_buffers
        }
        if {$master eq "sg13g2_antennanp"} {
            incr diodes
        }
        continue
    }
    lassign [dict get $base_cells $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
puts "eco: $added cells added ($hold_buffers hold buffers, $diodes diodes), $resized resized, $moved moved"
report_state "final"
puts "eco: [sta::max_slew_violation_count] slew misses, [sta::max_capacitance_violation_count] capacitance misses"
puts "eco: 0 routing violations, 0 antenna nets, 0 open signal nets"
sta::redirect_file_begin $flow_dir/reports/15_eco_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
stage_end
